IR drop by grid level
=====================

Run ``signoff_1``: sign-off's ir check on the routed and filled database of run ``route_5`` (no ECO),
with the workload's power from sign-off's power check (82.5 mW on VDD) and the feed points of
``power.sources`` under the bumps. Sign-off read a worst drop of 14.0 mV on VDD (2.01%) and passed it
against its 5% bar.

To see where the drop is taken, ``scripts/ir_split.tcl`` solves the same grid again with the load, feed
points and layer resistances that sign-off's ir script holds, first as it is and then with one group of
levels after another made nearly ideal (1 micro-ohm). Each group's share is the drop that went away when
it was made ideal. The shares depend on that order, so read them as a guide to the weak level:

===================================  ================  ================
Level                                VDD               VSS
===================================  ================  ================
Whole grid (sign-off's figure)       14.04 mV, 2.01%   13.02 mV, 1.86%
M7 to M9 with V7 and V8              1.09 mV, 0.16%    0.89 mV, 0.13%
M5 and M6 straps with V5 and V6      7.26 mV, 1.04%    5.95 mV, 0.85%
Via stacks from M2 to M5             2.53 mV, 0.36%    2.66 mV, 0.38%
M1 and M2 rails with V1              3.15 mV, 0.45%    3.52 mV, 0.50%
===================================  ================  ================

Run with::

    env DB=build/greywacke_psp/final.odb IR_INPUTS=build/signoff/greywacke_psp/ir/VDD.tcl NET=VDD \
        openroad -exit -no_init scripts/ir_split.tcl

Grid sizing
-----------

The specification (section Sizes and margins) gives 2.4% at the workload, 1.2% from the bumps to M7 and
1.2% from M7 to the rails. The whole drop meets 2.4% on both nets, but its split does not follow the
budget:

====================  ======  =====  =====
Part                  Budget  VDD    VSS
====================  ======  =====  =====
Bumps to M7           1.2%    0.16%  0.13%
M7 to the rails       1.2%    1.85%  1.73%
====================  ======  =====  =====

M8 and M9 (1.6 um at a 5.2 um pitch) are far wider than their share needs, and the M5 and M6 straps
(0.12 um and 0.288 um, both at a 5.4 um pitch) take half of the whole drop. The next grid should tighten
the M5 and M6 pitch toward 2.7 um, and can then give M8 and M9 a wider pitch. This was reasoned from the
tables above and has not been run.
