VSS grid cut off from the M8 and M9 mesh
========================================

The first floorplan of the stub netlist built the grid with the M5, M6, M8
and M9 straps all at the same 10.8 um pitch and 2.7 um offset. The grid
check found every VSS rail apart from the mesh::

   [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with
   2138 cell and 0 block pins.
   [ERROR PSM-0069] Check connectivity failed on VSS.

M6 runs parallel to M8, so the mesh reaches the M5 straps through stacked
vias that need a free M6 landing. With equal offsets every M8 VSS strap lay
over an M6 VDD strap, and the stacks onto the VSS straps were dropped. VDD
still had half of its stacks.

The M8 and M9 pairs now start at 5.4 um, halfway between the M6 pairs. The
M8 and M9 spacing went from 0.4 to 1.0 um at the same time, which the kit
asks for beside straps wider than 1 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - VSS vias M7-M8
     - 90
     - 167
   * - VDD vias M7-M8
     - 178
     - 208
   * - Grid check, VDD and VSS
     - VSS cut off
     - all shapes connected

Not checked: the via arrays against the kit's DRC deck (V6 spacing with
``-cut_pitch 0.078`` on the M5 to M8 stack) and static IR drop.
