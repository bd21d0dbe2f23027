Floorplan
=========

The LFE5U-85F has its 156 multipliers in three full-width rows of 52 (tile rows
10, 34 and 58) and its 208 block RAMs in four rows of 52 (tile rows 22, 46, 70
and 82). The LVDS links sit on the left side (banks 7 and 6) and the right side
(banks 2 and 3), the SRAM and RGMII pins on the top banks 0 and 1, and the reset,
LEDs and board ID on the bottom bank 4. The floorplan therefore runs the engines
along the multiplier rows and keeps the geared inputs at their banks.

Intended arrangement
--------------------

============================ ============================ ==========================
Unit                         Place                        Reason
============================ ============================ ==========================
Fit engines (4 x 12 mult.)   rows 10 and 34               two engines per row half
Scan engines (8 x 6 mult.)   rows 34 and 58               four engines per row
Seed filter (4 x 13 mult.)   row 58, left and right ends  next to the link banks
Scan stub banks (64 EBR)     rows 46 and 70               beside their engines
Tree scorers (2 x 24 EBR)    row 22                       wide RAM fan-out kept local
Receivers, conversion        left and right edges         at banks 7, 6, 2 and 3
Dispatcher                   centre, rows 40 to 60        equal distance to engines
Sorter, transmitters         left and right edges         at banks 6 and 3
MAC, register block          top centre                   at banks 0 and 1
============================ ============================ ==========================

The conversion outputs cross the die to the dispatcher and the dispatcher's stub
writes fan out to all eight scan engines, so both buses are registered on their
way (one stage at the conversion output and two stages on the broadcast, see
:doc:`spec/dispatch`).

How the placement is steered
----------------------------

nextpnr-ecp5 takes no placement regions from the LPF, so the arrangement above is
left to the static placer, with the pins, the PLL sites, the edge clocks and the
CLKDIVF sites fixed by the constraints and the packer. A region constraint would
need nextpnr's Python interface, which the flow does not use yet.

State
-----

The first full-size run (record ``runs/pnr-full-first.md``) did not place: the
image needed 117,787 LUT-equivalents against the device's 83,640, and the static
placer stopped with 29% of the logic overlapping. No placement picture exists for
the whole image yet, so the arrangement above is the plan and not a result.
