sentevents-01: the chip run of design review row H10
====================================================

The sentevents run takes the scenario of replay cases r7 and r8 to the chip pins. A read to 0x44
on plane B and a write ``q`` to 0x77 on plane A are answered late, and a swap then moves 0x44 to A
and 0x77 to B, so a plain write waits at A's head and 40 plain writes to 0x77 wait at B's head
behind ``q``, with 4 (scenario held4) or 24 (held24) redundant writes to 0x66 behind both. Once
``q`` is answered, B sends the held writes one every 32 cycles, and plane A fails by command as the
second of them ends, so each take of the replay cancels an A copy of 0x66 with a health update
while B's sent events wait for the tracker. The generator places the failing register write from
a trial of each scenario on a copy of the reference model.

The run was built and run as ``make bench`` does, on main's RTL (release 1.3's), on release 1.2's
RTL (f634c8d) and on copies of each outside the repository, with a counter on plane B's egress
queue:

=====================================  ==============================  ==============================
Figure                                 release 1.2's RTL               release 1.3's RTL
=====================================  ==============================  ==============================
verdict                                fails in held4 by the           BENCH PASS in 0.6 s
                                       assertion
                                       ``sent_release_not_lost``
two or more sent events waiting        (fails at the first)            150 cycles in 14 stretches
                                                                       (1 in held4, 13 in held24)
peak of waiting sent events            not measured                    2
=====================================  ==============================  ==============================

On release 1.2's RTL with the assertion taken out, held4 passes at the pins and held24 ends with
44 bench errors, ``q`` never being sent on A; the lost sent event leaving a write counted as
unanswered was inferred and not traced. The run also passes in the team simulator
(``make bench-sim``). The twelve other vector files are written byte for byte as before by the
generator.

The run is not in the sign-off command's bench check: the design check allows at most twelve runs
and ``design.json`` lists twelve. With sentevents added there, the bench check passed all thirteen
runs in 25.7 s, and the design check failed on the count, so ``design.json`` was left as it was and
``make test`` runs sentevents in a step of its own. Four waiting sent events were never reached, so
the rule that then starts no packet is still exercised nowhere, and the held writes are bare
headers whose order the bench does not check.
