Run 020: port taps in the swap ECO, and a whole sign-off
========================================================

Run 019's routed database (runs/019-clock-tree-and-grid.rst) left hold at -3.8 ps at FF on the flow's extraction, on paths from ingress.port_beat into ingress.fifo_beat, and clocked those port registers up to 44.1 ps ahead of the mean register clock at SS, 3 ps inside sign-off's limit of 47.05 ps. Both came from the port taps of the clock tree, which were timed on placement parasitics and arrive earlier on the routed wires. This run redoes only the ECO and final stages of run 019 with a new swap ECO, by ``make signoff`` at commit 679b20e, and is the first whole sign-off of the current RTL and tree.

Cause
-----

The tap of the west ingress leaf (clkbuf_port_leaf_2) feeds a BUFx12 beside the leaf through a long wire, and on the extracted wires that path was 69 ps faster than the placement estimate that chose it, while the mean register clock fell by only 31 ps. The 19 ingress input registers behind it arrived at 318.4 ps against a mean of 362.5 ps at SS. Their data reaches the FIFO registers, which hang behind their entry gates about 60 ps later at FF, through one hold buffer and an inverter, so the launch from the early tap missed hold by 3.8 ps.

The swap ECO also read two of its settings in the wrong unit. ``find_timing_paths -slack_max`` and the ``slack_max`` pin property take picoseconds, and the script passed 5e-12 and 40e-12, so the hold margin of 5 ps and the setup guard of 40 ps were both zero. Run 019's ECO therefore stopped as soon as the worst path reached 0, and swapped cells whatever their setup slack was.

Fix
---

The swap ECO (flow/scripts/eco_swap.tcl, commit 679b20e) first measures every port register on the extracted wires at SS. A tap whose registers lie more than ``PORT_CLOCK_LIMIT_PS`` (20 ps) ahead of the mean has its two buffers and the leaf below it swapped to RVT, which keeps every cell and wire in place. A swap is taken back if it moves any of the tap's registers further from the mean or takes setup below its floor. eco.tcl now calls the swap ECO when port registers are early, even if hold passes. The margin and the guard are passed in picoseconds.

Report lines (5_eco.txt)::

  extracted before the ECO: setup 27.8 ps, hold -10.9 ps
  port registers from -43.9 ps of the mean register clock of 362.5 ps
  port tap clkbuf_port_leaf_0: 2 port registers from -21.9..-21.9 to 12.4..12.4 ps from the mean
  port tap clkbuf_port_leaf_2: 19 port registers from -44.0..-42.8 to -8.7..-7.5 ps from the mean
  port tap clkbuf_port_leaf_6: 1 port registers from -32.7..-32.7 to 7.2..7.2 ps from the mean
  round 1: 68 endpoints under the margin, 59 swaps, setup 27.8 ps, hold 2.7 ps
  swap ECO: 71 cells swapped, after setup 27.8 ps, hold 2.7 ps

The paths left under the 5 ps margin have no cell to swap: the worst is scan_in[3] into chest.sum_im[3][20] at +2.7 ps at SS, with the flow's scan_en free, and then combine.soft_k[0] into combine.tag[6] at +3.2 ps at FF.

Results
-------

==========================================  ===========================  =================================
Figure                                      Run 019                      Run 020
==========================================  ===========================  =================================
Cells swapped by the ECO                    23                           71 (9 of them clock buffers)
Setup at SS, func (flow, extracted)         +27.8 ps                     +27.8 ps
Hold at FF, func (flow, extracted)          -3.8 ps (TNS -22.7 ps)       +3.2 ps
Shift setup / hold (flow)                   +469.0 / +0.9 ps             +466.2 / +8.9 ps
Port registers from the mean at SS (flow)   -44.1 to +13.5 ps            -20.0 to +13.4 ps
Sign-off setup / hold                       not run                      +27.8 / +3.2 ps
Sign-off static IR drop                     not run                      passes, both rails
Sign-off clock slew at TT                   not run                      15 pins over 60 ps, up to 83.8 ps
==========================================  ===========================  =================================

Sign-off (``make signoff`` at 679b20e, build/flow/logs/signoff.log) ended SIGNOFF FAIL with 24 checks passing. The ir, slack and goals checks failed only because their pending rows had nothing left to fail under: static IR drop passes on both rails, hold passes at every corner in both modes, port skew passes at every corner, and the die area of 58,640 um² meets its goal. Those rows were removed (commit 8aaa56a). The one miss is clock slew at TT::

  FAIL  clocks       8 of 11 items passed, 2446 s
          fail slew/func/TT: 83.765 ps (at most 60), chest.pushed$_SDFF_PP0_/CLK; 15 of 21170 pins over

A session at TT on the final database and SPEF gave the same 83.76 ps and named the nets. chest.pushed hangs directly on net4117, a trunk net that a wire buffer drives to four leaf buffers spread over about 140 um, and combine.soft_values[349] on a mid-level net of combine's output gate (72.3 ps). The other 13 pins are sinks of four leaves of regs' context gates with 18 to 30 sinks each (60.0 to 66.5 ps). Swapping those drivers to SLVT gained under 2 ps, because the wires set the edge. Run 021 splits the nets.

Clock arrival by corner (make clock-insertion, midway between early and late, func SDC)::

  SS: registers 21170, mean 336.8 ps, earliest 281.3 ps (combine.soft_values[349]$_SDFF_PN0_/CLK), latest 394.0 ps (regs.context_scrambling1[47]$_DFF_P_/CLK)
  SS: memory clock pins 293.6 to 313.7 ps
  SS: port registers 137, -15.9 to 14.1 ps from the mean
  TT: registers 21170, mean 254.6 ps, earliest 215.2 ps, latest 300.0 ps
  TT: memory clock pins 227.8 to 247.0 ps
  TT: port registers 137, -9.3 to 14.6 ps from the mean
  FF: registers 21170, mean 208.9 ps, earliest 179.4 ps, latest 249.3 ps (sched.hops_consumed[0]$_SDFFE_PP0P_/CLK)
  FF: memory clock pins 190.1 to 208.6 ps
  FF: port registers 137, -8.5 to 14.7 ps from the mean

The own checks of the same ``make signoff`` passed: check-final (23 of 23), scan shift through all eight chains of 2,646 flops, the four-state reset simulation (620 cycles, no unknown sample), power at TT (idle 3.542 mW, full load 62.125 mW of standard cells, 5.7%, runs/power-020.txt), check-views (11 views) and the failing cases of every own check. The routed picture is runs/images/020-routed.png.

Not run
-------

The flow was not rebuilt from a clean checkout: synthesis comes from commit 2d53c06, the floorplan to detailed routing from 846d57f, and the ECO and final stages from 679b20e. No stage before the ECO changed in between. make clock-insertion was run by hand with the same script before its target was committed. The sign-off's bench, mutants and coverage ran on the RTL and bench of commit a1f990a, in which survivor 12 is killed.
