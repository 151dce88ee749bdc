gating-01: clock gates on eight register banks
===============================================

The RTL of ec9a527 puts 436 new clock gates on the register banks that the Clock gates section of
the specification lists, on top of release 1.4's function, which a2c29aa takes
into ``rtl/``. Each gate is a ``clock_gate`` wrapper over at most eight bits. Everything below ran
on 4 threads in scratch clones of the work tree.

Synthesis's own inference first
-------------------------------

With ``set_clock_gating -cells sg13g2_slgcp_1`` added to the synthesis script, on release 1.4's
RTL unchanged, synthesis gated only the SRAM wrappers' read data::

    Note: [SEQ-011] module prospero_chip: 80 clock gates for 366 bits, of which 0 keep a
    multiplexer; no gate for 0 bits in small sets and 66 with a late or untimed enable

Neither ``-shut_in_reset``, a weight of power nor ``set_reset_inputs rst_n`` gated more. The flag
vectors are written a bit at a time, and a small case showed that synthesis gates such a vector
only once the group term is written out. The inferred gates had their ``SCE`` on a tie cell. The
RTL therefore instantiates the gates, and the synthesis script is unchanged.

Enables and reset
-----------------

=====================================================  =====  =====  ==========================================
Bank                                                   Bits   Gates  Enable of a slice
=====================================================  =====  =====  ==========================================
tracker ``free_map``, ``queued_a``, ``queued_b``       768    96     ``flag_tid[7:3] == g`` and the vector's set or clear
tracker ``in_queue_a``, ``in_queue_b``                 512    64     ``queue_tid[7:3] == g`` and that plane's set or clear
tracker ``ready_map``                                  256    32     ``ready_tid[7:3] == g`` and ``ready_set || ready_clear``
engine ``failed_paths``                                512    64     ``path_update[t]`` and ``path_update_dest[7:3] == g``
engine ``building``, stored fields                     464    64     ``candidate_valid``
``u_csr`` ``counter``                                  240    30     ``clear_counters``, or ``count_enable`` and a count
host merge ``refusal``                                 192    24     a load, or a header to that place
host merge ``arrival``                                 128    16     ``arrival_push`` to that entry
SRAM wrappers ``read_data``                            368    46     ``read_issued``
=====================================================  =====  =====  ==========================================

Every enable of a bank with an asynchronous reset also holds the gate open while ``rst_n`` is low.
Without that term, eleven of the twelve runs of the chip testbench failed ("host never got ..."):
the reset synchronizer's flops start at 0 in the simulator, so the core reset is low from time 0
with no falling edge, and a register behind a closed gate never took its reset value.

Function
--------

On the merged RTL, with every gate in, all twelve runs of ``design.json`` pass (``make bench``,
the twelve runs in 21 s with the same FIGURE lines as before: 4.000 port cycles a byte and a
latency of 20 cycles), and so do the unit benches (``tb/unit/run.sh``) and the fifteen replay-bench
cases (``tests/replay/run.sh``).

Each changed unit was synthesized alone and proved by the equivalence checker against release
1.4's RTL of the same unit (``gatesyn ref``), with ``clock_gates: as_enables``, ``scan_en`` held at
0, two clocks of ``rst_n`` low and ``mode: replace``:

==================  ============================  =====================================================
Unit                Job settings besides those    Verdict
==================  ============================  =====================================================
request tracker     ``control_rule: off``         EQUIVALENT (exit 0)
replay engine       ``race: hold``                EQUIVALENT (exit 0), 47 s
csr                 ``race: hold``                EQUIVALENT (exit 0), 2 s
host merge          ``race: hold``                EQUIVALENT (exit 0), 3 s
SRAM wrappers (4)   no reset                      EQUIVALENT (exit 0) each, proved before the reset term, which they do not have
==================  ============================  =====================================================

Without ``race: hold`` the engine, csr and host merge jobs ended NOT-EQUIVALENT on every gated
register (``counter[*]:data`` for csr): at the edge where the reset ends, a gate that the reset
term holds open loads the new value where release 1.4's register holds. That edge does not occur
in the chip, because the core reset is released by the reset synchronizer one clock after an edge
and sign-off times its recovery and removal, which is what ``race: hold`` takes. With
``control_rule: off`` the tracker's job took the reset term, and the control rule's glitch search
on clocks and resets was not made. Each job failed on a bad input: csr with ``clear_counters`` left
out of the counters' enable (exit 1, ``counter`` points differ), host merge with one case of the
last refusal entry's enable left out (exit 1), and the tracker with ``flag_free_clear`` left out of
``free_map``'s enable (exit 1, 256 points differ). A pairing of registers by name was refused by
the checker on the engine and the counters ("registers without partner (clock gates)"), so the
proofs free the registers. The jobs first stood in scratch folders, and they now run as
``make gating-equiv`` (function-01).

Cells
-----

==================================  ==============  ==============
Synthesis (FLOW-040)                release 1.4     gated
==================================  ==============  ==============
cells                               51,603          50,281
registers                           8,735           8,735
area, um2, pads and SRAMs included  2,561,063       2,558,830
``sg13g2_slgcp_1``                  94              530
==================================  ==============  ==============

The counters' and the SRAM wrappers' hold multiplexers went with their gates. The tracker grew by
945 cells (the gates), and the engine, the counters and the host merge lost 1,067, 276 and 274.
