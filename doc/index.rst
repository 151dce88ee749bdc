Prospero-RPM
============

Prospero-RPM is a RapidIO redundant-path manager that keeps a payload processor's traffic flowing across two switch planes when a plane or a path fails.
It is a flat chip in IHP SG13G2 at 133.3 MHz, with about 52,000 cells, 11 SRAMs and 82 pads.

The documents of the design are listed below, in the order in which they are best read.

=======================================  ====================================================================
Document                                 Content
=======================================  ====================================================================
Prospero-RPM specification               the design with its units, pipeline, registers, resets, test mode, clocking, floorplan, power grid and derived margins
Prospero-RPM interface                   what is seen at the pins and registers, with the outcome wherever requests meet
Prospero-RPM integration notes           supplies, board clock, reset, SPI bring-up, tester use and hand-off views
Prospero-RPM design review               the faults found in the architecture and by the protocol models, their fixes and the runs that cover them
Release 1.4 engineering change          what release 1.4 keeps of release 1.3's layout, the patch, its repair and the spare cells, and how the change is signed off
Protocol models                          the two Murphi models, what they check and what they leave out
Timing constraints                       the timing constraints of each mode with the reason for every exception
=======================================  ====================================================================
