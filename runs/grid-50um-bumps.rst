Power grid: bumps on a 50 um pitch
==================================

Release 1.2 placed its bumps on a 25 um step, with VDD at odd columns and rows
and VSS at even ones, so every VDD bump had VSS bumps 35.4 um away and the IR
analysis was fed under 36 bumps. The requirement's 50 um bump pitch is the
distance between neighbouring bumps of any net, which leaves 9 x 2 sites on
the 444.528 x 112.320 um die, 18 for both rails together. The grid script now
places one such array, centred on the die, with VDD and VSS alternating.

Cause of the drop
-----------------

With one bump of each net every 70 um, the first layout with the new array
(b40, M8 every 10 um) failed sign-off's IR check in the functional variant::

    FAIL  ir  0 of 2 items passed, 2226 s
      fail drop/VDD: 2.4297 % (at most 2.4), 17 mV at u_timeline.g_map[0].g_bank[7].u_sram.u_macro (422.378, 99.36)
      fail drop/VSS: 2.7759 % (at most 2.4), 19.4 mV at u_timeline.g_map[1].g_bank[7].u_sram.u_macro (422.378, 12.576)

The worst points are the timeline SRAMs in the top and bottom rows at the
east end, 40 to 70 um from the nearest bump of their net. Binned by 25 x 16 um,
the drop at the cells in the east half was 8 to 13 mV and at the SRAMs 14 to
19 mV, against 3 to 7 mV in the west half, so most of it builds up across the
M8 and M9 meshes (0.4 ohm a square each in sign-off) and the rest in the
SRAMs' own M5 to M7 connection.

The grid variants were compared with OpenROAD's static analysis
(``analyze_power_grid``) on b40's routed database, with b40's functional
instance power (171.96 mW) and the feed points on the M9 straps under each
pad, the method that sign-off uses. The same setting read sign-off's b40
figures within 0.01%. Only M8, M9 and the net of each bump change between
the variants.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Variant (b40 database)
     - VDD drop
     - VSS drop
   * - b40 as built: M8 every 10 um, M9 offset half a strap from its intended
       place (VDD 0.51 um east of the bump columns, two VSS straps per pad)
     - 2.44%
     - 2.78%
   * - M9 a quarter pitch either side of the bump columns (three straps of
       each net per pad)
     - 2.41%
     - 3.09%
   * - the same, VDD where column and row add up to an odd number
     - 2.53%
     - 2.81%
   * - M9 with VDD centred on the bump columns
     - 2.47%
     - 3.21%
   * - columns alternating, VDD in the even ones
     - 2.60%
     - 4.19%
   * - M8 every 6 um, M9 a quarter pitch either side
     - 1.96%
     - 2.26%
   * - M8 every 6 um, M9 a quarter pitch either side, VDD where column and
       row add up to an odd number (built)
     - 2.10%
     - 2.01%

Fix
---

M8 is laid every 6 um, the densest that its 2.0 um straps (the layer's
maximum width) and the 1.0 um spacing of wide metal allow, and VDD takes the
sites where column and row add up to an odd number, which gives the lower worst
rail. M9 keeps nine straps of each net per bump pitch, a quarter pitch either
side of the bump columns. ``mesh_offset`` in the grid script returned the
offset of a strap's edge where the centre was meant, so every strap above M6
stood half its width low; it now returns the centre's offset.

Every change above M6 moved the layout. Moving M7 by 0.27 um and M8 by 1 um
(b41) cost 28 ps of setup at SS after the routed ECO, and changing M9 alone
(b42) changed the placement. M7 therefore keeps the centres on which release
1.2 and b40 were routed, and the layouts were judged after the routed ECO.

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 14 12

   * - Layout
     - Grid
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Hold cells
   * - b40
     - 50 um array, M7 and M8 as in release 1.2, M9 half a strap low
     - +11.4
     - +23.1 / +15.0
     - 4.27%
   * - b41
     - M7 and M8 moved 0.27 and 1 um, M9 a quarter pitch either side
     - -17.1
     - +11.4 / +15.0
     - 4.41%
   * - b42
     - M7 and M8 as b40, M9 a quarter pitch either side
     - +16.6
     - +33.5 / +10.1
     - 3.98%
   * - b43
     - as b42, M8 every 6 um, VDD and VSS swapped in the array
     - +19.2
     - +23.7 / +14.8
     - 3.65%

Setup and hold are those of the flow's routed report after the ECO
(``5_5_eco``). b45 is b43 rebuilt with the grid script's final comments: its
synthesis netlist, final DEF, database, netlist, constraints and scan chains
equal b43's byte for byte, and its GDS does without the date fields.

Shift power
-----------

The shift run now fills the chains for 1,100 cycles, more than the longest
chain (1,034 flops), and shifts a window of 100 cycles that the shift variant
takes as its power. On b40 the window gave 34.29 mW (against 62.43 mW for the
whole run on release 1.2, which averaged in the functional bring-up at
1.1 GHz) and a VDD drop of 0.47%. The activity that sign-off's power check
annotated shows every one of the 16,534 scan flops' outputs at 2e8
transitions a second over the window, one every 5 ns cycle.

Not checked
-----------

The variants ran on b40's database and instance power. The layout that
landed (b43) is judged by sign-off alone (run record "Release 1.3"). The bench
cannot see chain lengths, so the 1,100 fill cycles rest on the layout check's
chain balance (1,033 to 1,034 flops).
