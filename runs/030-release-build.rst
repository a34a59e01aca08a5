Run 030: release build of 1.1
=============================

``make signoff`` of commit d0be06e from a clean checkout into an empty build folder, on 8 threads (THREADS =
8), from synthesis through the views, the whole sign-off with ``--record`` and the own checks, and then
``signoff run signoff/pucch_rx.toml --release`` on the same build. Wall time of ``make signoff``: 3 h 25 min
(12,324 s), exit status 0, largest process 30.9 GB. Beside its first 35 minutes ran the CI's sign-off checks
(lock, design, bench, mutants and coverage, 4 threads) and then a CI rehearsal (``.ci/run`` in another clean
clone, 6 cores, empty HOME), which passed in 16 min 15 s.

Cause and fix
-------------

Combining started a PRB-hop once the Cholesky engine had solved it. The weights depend only on the DMRS REs,
and the hop's last DMRS RE (subcarrier 10) comes before its last data RE (subcarrier 11), so nothing ordered
the bank read of that RE after the ingress write. The design relied on the RE arriving within the latency of
channel estimation and the engine, about 140 cycles. A source that paused longer before that RE let combining
read the old word, and the result left with status OK and wrong LLRs.

Ingress now pulses ``hop_written`` with the bank write of the last data RE of each PRB-hop (subcarrier 11 of
the hop's last symbol, padded REs of a short packet included), and combine keeps an 8-bit count of hops
written but not yet fetched, on a clock gate of its own that opens on a pulse or a fetch, since the pulse can
come while combine's own gate is closed. The weight request waits while the count is zero. The bank holds at
most 128 hops, so the count cannot wrap.

The new bench run ``test=pauses`` pauses the source 400 to 600 cycles before the last RE of a PRB-hop in five
allocations of four shapes, and before other REs, for 100 cycles and in short and long packets as controls.
On release 1.0.1 it fails with nine wrong LLR words, all in the five paused allocations. On d0be06e it passes,
and the ten other runs keep their cycle counts exactly (``uci_cycles`` 32, ``mixed_uci_cycles`` 32, every
stall figure 0). The unit bench of combine, the control-path bench and its gating comparison (real against
open clock gates, cycle for cycle) pass. The mutants check drew the four known survivors and no new one.

Memory and time
---------------

=============================  ========  ========  ===============
Stage                          Peak      Time      Run 029
=============================  ========  ========  ===============
synth (yosys)                  0.5 GB    202 s     0.5 GB, 115 s
4_1_global_place               2.1 GB    21 min    2.1 GB, 15 min
4_cts                          2.5 GB    8 min     2.6 GB, 4 min
4_repair                       2.6 GB    6 min     2.5 GB, 3 min
5_groute                       4.6 GB    22 min    4.7 GB, 20 min
5_route                        30.9 GB   68 min    30.7 GB, 66 min
5_eco                          3.4 GB    4 min     3.4 GB, 5 min
6_final                        4.5 GB    3 min     4.5 GB, 4 min
sign-off run, largest process  16.6 GB   54 min    15.5 GB, 49 min
=============================  ========  ========  ===============

Every other stage stayed at or below 3.8 GB (runs/030-resources.txt). Synthesis and global placement shared the
machine with the CI checks and the rehearsal, and the tree, repair and early stages took longer than in run
029. They were not repeated alone, so how much of the difference is the sharing and how
much the new placement is not known. Detailed routing ended with 0
violations (29,204, 3,263, 1,693, 49, 3, 3, 1, 1, 0) and 1,296,162 vias.

Result
------

The whole sign-off ended ``SIGNOFF PASS pucch_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
(runs/030-signoff.txt), lock among the passes, since the build's checkout had the locked copy beside it.

==================================  ===============  ===============
Figure                              Run 029 (1.0.1)  Run 030 (1.1)
==================================  ===============  ===============
Placed WNS, ideal clock (ps)        -1.8             -39.5 (TNS -173.9)
Setup before repair at groute (ps)  not kept         -43.7
Setup at sign-off, SS (ps)          +14.5            +33.3
Hold at sign-off, FF (ps)           +2.1             +5.0
Hold buffers (tree + groute)        2,919 + 481      3,838 + 307
Vt swaps in the ECO                 108              6
Port skew at SS (ps)                29.0             37.3 (limit 47.05)
Clock slew at TT (ps)               31.8             35.5
Mean register clock at SS (ps)      362.1            370.8
IR drop VDD / VSS                   1.596% / 1.319%  1.601% / 1.322%
Synthesized cells                   118,586          118,648
Routed cells                        122,423          123,192
Cell area (um²)                     19,317.2         19,373.7
Power at sign-off (mW)              124.06           124.13
Own power check, idle / load        5.8%             5.8%
==================================  ===============  ===============

The worst setup path is now m_axis_tready into the egress output gate (+33.3 ps at SS) and the worst hold
path search.current_tag[7] into regs.context_scrambling0[282] at FF (+5.0 ps, runs/030-paths.txt). The
placement differed from run 029's: its worst placed path ran from regs.in_first_word[0] into the descriptor
queue (-39.5 ps), unrelated to the change, and repair after the tree left +16.2 ps of setup. The pin placer
also set the signal pins afresh along their edges, so the LEF and the pin table in doc/integration.rst change
with this release.

Own checks, all within this ``make signoff``: check-final 23 of 23 (8 chains of 2,663 flops, SLVT 3.1%), scan
shift PASS (0 mismatches), xprop PASS (620 cycles, 0 unknown), power PASS (idle 3.829 mW, full load 66.291
mW of standard cells, 5.8%), clock-insertion at SS, TT and FF, check-views PASS (11 views, 155 ports),
own-cases all as expected. The routed picture is runs/images/030-routed.png (``make final-image``).

Files: runs/030-signoff.txt, runs/030-release.txt, runs/030-paths.txt (by scripts/signoff_excerpt.py),
runs/030-clock-insertion.txt, runs/power-030.txt, runs/030-resources.txt.

Release
-------

``signoff run signoff/pucch_rx.toml --release`` on the same build ended
``SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in 52 min 26 s,
largest process 15.7 GB (runs/030-release.txt). Lock (3 of 3) and record, which compares the figures with the
runs/signoff.csv that the build's ``--record`` wrote, are among the passes. That record is committed with this
run.
