.. ===========================================================================
.. release_notes.rst : release notes of the kcf block
.. ===========================================================================

=====================================
Gibbons-KCF tracker: release notes
=====================================

1 Release 1.0
=============

Release 1.0 is commit 71b977c. It holds the kcf hard macro for ASAP7
at 1.188 GHz with two FFT lanes, signed off by the sign-off command with
``--release``. The RTL is that of commit a38ac0f. The release holds the
following.

========================================  =================================================
Part                                      Where
========================================  =================================================
RTL and SRAM simulation models            ``rtl/``, ``rtl/models/``
reference model and test vectors          ``model/``, ``tests/cases/``
testbench, unit benches, counter proof    ``tb/``
constraints by mode                       ``constraints/kcf_func.sdc``, ``kcf_shift.sdc``
synthesis, layout and ECO scripts         ``tools/``, ``flow/``
sign-off configuration and limits         ``signoff/``
LEF abstract and Liberty views            ``views/`` (SS, TT, FF)
specification, interface, integration     ``doc/``
run records                               ``runs/``
========================================  =================================================

The GDS, the gate-level netlist, the SPEF, the constraints of each mode and
the SRAM power table are not committed. ``make handoff`` builds them, with
the views, from a clean checkout into ``build/handoff`` (integration notes,
section 8).

2 Release run
=============

The release run started from a fresh clone with an empty build folder. It
ran ``make signoff``, which rebuilt the layout and ended in ``SIGNOFF
PASS``, then ``signoff run signoff/kcf.toml --release``, which ended in
``SIGNOFF PASS``, and then ``make handoff``. The run record gives every
step with its wall time (``runs/13_release.rst``). The main figures are
given below.

====================================  ===================  ==========================
Figure                                Limit                Release 1.0
====================================  ===================  ==========================
frame, detect and update              44,000 cycles        36,218 cycles
last detection beat to peak record    14,000 cycles        12,356 cycles
setup slack, SS, both modes           >= 0                 +11.9 ps
hold slack, FF, both modes            >= 0                 +10.5 ps
skew of clk, SRAM pins included       80 ps                46.7 ps SS, 37.6 ps FF
stall network, SS                     slack >= 0           setup +208.2 ps, hold
                                                           +117.0 ps, 132.2 ps slew
stall network, FF                     slack >= 0           setup +491.9 ps, hold
                                                           +55.4 ps, 82.5 ps slew
static IR drop, VDD and VSS           2%                   1.61%, 1.33% (estimate)
power on the workload, TT             recorded             125.0 mW (estimate)
SLVT share                            32%                  12.5%
die                                   2:1, 67,250 um2      366.66 x 183.33 um
placed cells, cell area               recorded             90,191, 13,898 um2
synthesized cells                     1.5 x 100,000        77,187 (with the macros)
mutants caught                        26 of 30, 14 of 20   29 of 30, 19 of 20
coverage, lines and branches          90%                  99.8%, 98.8%
====================================  ===================  ==========================

3 Changes since run 11
======================

The following changes lead from the last layout before this release to
release 1.0.

- The scan chains are reordered by clock leaf after the tree. The layout
  lost 10,300 cells, most of them hold buffers on scan paths.
- The locked limits give the functional ports a shift-mode budget, which
  the constraints already held, so sign-off has nothing open.
- The abstract and the three timing views are committed in ``views/`` and
  compared with the built ones by sign-off.
- Unit benches catch the two mutants that survive the top-level bench.
- The specification gives the measured size and the cells of each unit.
- The integration notes give clocks, resets, streams, pins, scan, power and
  the port arcs of the views.

4 Open items
============

The following items stay open. None is a sign-off item.

- The IR drop rests on assumed feed points, Pad straps 40 um apart that
  cross every M9 pin. Fed only at the two ends of each pin, the drop is
  3.42% on VDD and 3.79% on VSS, above the 2% limit. The SoC grid must
  therefore provide the Pad straps, or the block's grid must be revised.
- The SRAM views are typical only, so timing, power and drop that touch the
  SRAMs are estimates.
- The DRC deck ran on 141 of the die's 703 windows, and the kit has no LVS
  deck, so LVS traced metal and vias to the cell pins.
- The bench weaknesses that the testbench description lists stand, and the
  sign-off mutant check counts two survivors that only unit benches catch.
- No SoC-level timing was run with the views.
- The schedule with four lanes was not built.
