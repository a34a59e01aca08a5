Runs
====

Timing is at the SS corner with 5% OCV. Until the clock tree is built the clock is ideal, with 300 ps of insertion delay and 88 ps of setup uncertainty. After the tree it is propagated, with 28 ps of setup uncertainty. Area is the standard-cell area of the netlist, or of the database where the stage is later than placement.

===  ====================================  ============  ======  ======  =======  ========  ======  ========
Run  Record                                Stage         WNS ps  TNS ns  Hold ps  Overflow  DRC     Area um²
===  ====================================  ============  ======  ======  =======  ========  ======  ========
001  001-first-netlist.rst                 synthesis     -22.9   -0.19                              18,259
002  002-sizing.rst                        synthesis                                                20,163
003  003-first-placement.rst               global route  -346.4  -124.8  -3.3     0                 15,658
004  004-floorplan-check.rst               checks
005  005-port-timing.rst                   placement     +15.1                                      15,658
006  006-registered-handshakes.rst         synthesis                                                16,768
007  007-placement-after-repipelining.rst  placement     -65.3   -5.3    -1.4                       16,889
008  008-placement-of-the-frozen-rtl.rst   placement     -117.6  -0.34   -6.7                       16,874
009  009-first-full-pass.rst               global route  +4.0    0.0     +9.2     0         35,001  19,562
010  010-synchronizer-beside-the-port.rst  placement     -78.2   -0.67   -2.6
011  011-spread-placement-and-routing.rst  final         -4.2    -0.005  -11.7    0         0       19,801
012  012-memory-clocks-rebuilt.rst         final         +14.5   0.0     -20.9    0         0       20,181
013  013-grid-and-memory-clocks.rst        final         +17.9   0.0     -12.7    0         0       20,219
014  014-control-copies-placement.rst      placement     -166.4  -11.55  +5.8                       16,912
015  015-rtl-register-names.rst            synthesis                                                16,849
016  016-eco-on-run-012.rst                ECO           +14.5   0.0     +5.0
017  017-copies-and-register-names.rst     final         +7.1    0.0     -5.3     0         0       20,313
018  018-swap-eco-on-run-013.rst           ECO           +17.9   0.0     -7.4
019  019-clock-tree-and-grid.rst           final         +27.8   0.0     -3.8     0         0       19,227
020  020-port-taps-and-signoff.rst         sign-off      +27.8   0.0     +3.2     0         0       19,025
021  021-clock-slew-eco.rst                ECO
022  022-leaf-bounds-rebuild.rst           sign-off      +11.9   0.0     -24.1    0         0       19,308
023  023-scan-port-eco.rst                 ECO                           +19.6
024  024-scan-in-buffer-rebuild.rst        sign-off      +14.5   0.0     +2.1     0         0       19,317
025  025-release-build.rst                 sign-off      +14.5   0.0     +2.1     0         0       19,317
026  026-rebuild-out-of-memory.rst         routing                                0
027  027-route-memory.rst                  routing
028  028-release-build.rst                 sign-off      +14.5   0.0     +2.1     0         0       19,317
029  029-release-build.rst                 sign-off      +14.5   0.0     +2.1     0         0       19,317
030  030-release-build.rst                 sign-off      +33.3   0.0     +5.0     0         0       19,374
031  031-release-build.rst                 sign-off      +33.3   0.0     +5.0     0         0       19,374
032  032-release-build.rst                 sign-off      +33.3   0.0     +5.0     0         0       19,374
===  ====================================  ============  ======  ======  =======  ========  ======  ========

Run 009 stopped in detailed routing: the DRC figure is the router's count after its first iteration, and the area is that of the database after global routing, without the macros. Run 011 is variant B (density 0.50). The figures of run 016 are those of its hold repair on run 012's extracted wires, before a detailed route that did not finish, and those of run 018 are the flow's on run 013's extracted wires after the swaps. Run 017 placed at -41.4 ps (TNS -0.43 ns), the placed goal. Run 019's hold is the flow's at FF after its swap ECO, and its area is the final report's design area less the 7,535 um² of the macros. Run 020 redoes run 019's ECO and final stages, and its figures are sign-off's, which equal the flow's, with the cell area of sign-off's record. Run 021 was stopped in detailed routing and has no figures. Run 022 is a clean rebuild of main at commit 317814b, and its figures are sign-off's; its hold figure is the one scan_in path at SS. Run 023 was stopped in the ECO's detailed route; its hold figure is the flow's for that path after the capture-side swaps, at FF, which sign-off did not judge. The figures of runs 011 to 013, 017 and 019 are on parasitics extracted from the routed wires, hold at the fast corner, the DRC figure is the router's count at the end of detailed routing, and the area is that of the routed database without the macros. Run 024 is a clean rebuild of main at commit d76c233, and its figures are sign-off's. Run 025 is a clean rebuild of main at commit 69b6424, with run 024's flow inputs; its whole sign-off ends SIGNOFF PASS, its figures are sign-off's, and it is the build of release 1.0. Run 026 was killed in detailed routing and has only its global route's overflow. Run 027 routed copies of run 025's global-routed database to measure memory and has no figures of its own. Run 028 is a clean rebuild at commit 19a666b with the sparser rail cuts and jemalloc for detailed routing; its figures are sign-off's, equal to run 025's, and its release run was cut off with the machine. Run 029 repeats run 028 as a clean rebuild at commit 04905d8, with the same flow inputs and figures, and it is the build of release 1.0.1. Run 030 is a clean rebuild at commit d0be06e with the mended combining, its figures are sign-off's, and it is the build of release 1.1. Run 031 is a clean rebuild at commit 6954e65, whose flow differs only in where the scan shares are computed; it repeated run 030's netlist and figures exactly, and it is the build of release 1.1.1. Run 032 is a clean rebuild at commit 47a1a3b, which adds the bench run backlog and changes no RTL or flow input; it repeated run 031's figures, and it is the build of release 1.1.2.
