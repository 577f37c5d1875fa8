Power grid and static drop
==========================

The first full pass failed the sign-off ir check on both rails, with the worst drop at the staging register files in the north-east corner:

::

    FAIL  ir           0 of 2 items passed, 1633 s
            fail drop/VDD: 8.0087 % (at most 3), 56.1 mV at g_bank[3].u_bank.u_regfile (303.286, 187.584)
            fail drop/VSS: 10.766 % (at most 3), 75.4 mV at g_bank[2].u_bank.u_regfile (276.718, 187.2)

Diagnosis
---------

Sign-off's power report gives each register file 5.19 mW from its Liberty view, and the ir check adds the specification's 1.2 mW, so each one draws 6.39 mW (9.1 mA). Its supply is eight rows of M4 stripes, which the grid reached with three M5 straps of 0.12 um per net. At the kit's 0.463 ohm per square such a strap has 3.9 ohm per um, and the current ran up to 10 um along it to the nearest M8 crossing, 20 um apart. The register files read 35 to 40 mV below the cells around them. Those cells were already at about 35 mV on VSS, because the core's M5 straps, 10.8 um apart, carried each row's current to M8 crossings that were also 20 um apart.

Estimate
--------

We compared candidate grids with OpenROAD's analyze_power_grid on the first pass's database after the clock tree and hold repair. The grid was rebuilt with each candidate and given the instance powers of sign-off's power report (132.7 mW), the layer and via resistances that sign-off's ir log lists, and the feed points that scripts/power_sources.py writes for each M9 layout. These figures only rank candidates. The old grid itself could not be solved this way, because the top row of feed points failed the solver's connectivity check (PSM-0069), so the sign-off run on the new grid is the measure.

=== ===================================================================== ========= =========
Run Grid                                                                  VSS drop  VDD drop
=== ===================================================================== ========= =========
B   M8 and M9 at 10 um, macro M5 straps 0.504 um wide                     3.08%     2.57%
C   B, with core M5 straps 0.216 um wide                                  2.41%     2.04%
D   M5 and M6 at 5.4 um, M8 and M9 at 10 um, macro M5 straps at 1.35 um    2.35%     2.35%
E   D, with M8 and M9 straps 2.0 um wide                                  2.77%     2.09%
=== ===================================================================== ========= =========

The worst points of D are the register files (15 mV) and the large clock buffers that drive the SRAM clocks beside the macros (16 mV), where the drop is mostly on the cells' own rails.

Choice
------

We took D. Its M5 and M6 straps have the platform grid's width and pitch, and every strap and via array keeps the shape it had in the first pass, so the grid adds no new kind of shape for the DRC deck. The cost is routing: power now takes 5.8% of the M5 tracks and 12.4% of M6, against half that before, and there are four times as many M5 to M8 via stacks through M6 and M7. The bump feed points were written again for the new M9 straps (480 on VDD, 520 on VSS).

What was not checked: the estimate left out the cells that global routing adds, and it read the old placement. The second full pass gives the sign-off figure.
