Spare cells
===========

Release 1.2 adds 660 spare cells in 20 clusters, so that a logic fix after
tapeout can be made in Metal1 to Metal5 alone. The specification's floorplan
part (Spare cells) gives the kinds, the count and the spacing, and
``flow/spares.tcl`` places them after global placement, before the design
repair of the placement stage. This record gives their places on the release
1.2 layout (commit 8b5478a, sign-off run ``release12``) and what they changed
against release 1.1 (commit 5fc96f9, run ``release11``).

Placement
---------

A cluster stands at the centre of the registers of each unit that a late fix
would touch: the sequencer's four group slices, the four trackers, the four
checkers, both fail-log slices, the ring, the status port and the BIST. The
flow moves each centre to the nearest free place on a row, at least 20 um
from any fence, blockage or macro halo, so no cluster stands in a lane
column, a capture band or an SRAM channel. A 360 um grid adds a cluster at
each free point with no unit cluster within 216 um, three in all. Clusters
stand at least 90 um apart.

Most units have a cell of every kind within 35 um of their register centre.
Three are farther. Group 0's tracker is 85 to 104 um away, because its centre
lies in group 0's lane columns and the nearest free place is below them. The
BIST (65 to 84 um) and the second fail-log slice (30 to 51 um) lie close to
the first slice, so the 90 um spacing pushed their clusters off their
centres. The
sequencer and the fail log as whole units, whose centres lie between their
slices, are listed for a fix that spans the slices.

``make spares_report`` on the final DEF:

::

  spares: 20 clusters, 660 cells, 8673 um2 (0.89% of 972284 um2 of standard cells)
  
  cluster     x um    y um  span um    inv nand2  nor2 aoi21 oai21  mux2   buf  flop   tie
  spare_00  2172.2  1168.7     39.1      4     6     4     2     2     2     2     3     8
  spare_01  2124.4  1068.5     40.6      4     6     4     2     2     2     2     3     8
  spare_02  2212.4  1042.2     44.4      4     6     4     2     2     2     2     3     8
  spare_03  2328.3  1026.2     37.7      4     6     4     2     2     2     2     3     8
  spare_04  1080.7  1486.3     49.4      4     6     4     2     2     2     2     3     8
  spare_05  1168.1   986.1     39.6      4     6     4     2     2     2     2     3     8
  spare_06  1366.4   797.3     42.0      4     6     4     2     2     2     2     3     8
  spare_07  1942.0   732.8     36.7      4     6     4     2     2     2     2     3     8
  spare_08  1637.0  1672.4     45.4      4     6     4     2     2     2     2     3     8
  spare_09  1674.2  1390.9     41.0      4     6     4     2     2     2     2     3     8
  spare_10  1762.1  1057.8     42.0      4     6     4     2     2     2     2     3     8
  spare_11  2151.3   970.3     40.6      4     6     4     2     2     2     2     3     8
  spare_12  1460.3  1462.8     44.2      4     6     4     2     2     2     2     3     8
  spare_13  1364.8  1479.0     39.6      4     6     4     2     2     2     2     3     8
  spare_14  1976.2  1292.2     43.2      4     6     4     2     2     2     2     3     8
  spare_15  1639.9  2196.9     36.2      4     6     4     2     2     2     2     3     8
  spare_16  1549.8  1479.4     41.0      4     6     4     2     2     2     2     3     8
  spare_17  1256.9   543.9     40.1      4     6     4     2     2     2     2     3     8
  spare_18  2338.8   545.1     36.2      4     6     4     2     2     2     2     3     8
  spare_19  1256.2  1261.5     40.6      4     6     4     2     2     2     2     3     8
  
  used spares: 0
  
  unit                               registers    x um    y um  distance to the nearest free cell of each kind, um
                                                                  inv nand2  nor2 aoi21 oai21  mux2   buf  flop   tie
  u_core.u_sequencer.group[0]               42  2172.5  1167.7     17     2     2     7    12    17    11     3     6
  u_core.u_sequencer.group[1]               42  2125.6  1070.9     17     9    11    10    13    17    11     2     5
  u_core.u_sequencer.group[2]               42  2191.9  1043.8      2     7    24    28    32     4     7    12    19
  u_core.u_sequencer.group[3]               42  2328.6  1029.1     18     3     7    11    14    18    13     2     5
  u_core.group[0].u_tracker                732  1083.5  1583.9     99    89   104   100   101    98    97    97    85
  u_core.group[1].u_tracker                732  1171.0   984.3     15     8     7     4     9    17    13     4     2
  u_core.group[2].u_tracker                732  1368.9   796.6     20     5     1     7    12    17    13     3     7
  u_core.group[3].u_tracker                732  1942.7   733.0     15     2     6     8    13    17    11     3     6
  u_core.group[0].u_checker                232  1639.4  1675.9     20    12    11    13    16    17     7     1     4
  u_core.group[1].u_checker                232  1678.8  1392.1     13    12     8     6    11    17    12     2     4
  u_core.group[2].u_checker                232  1763.2  1057.4     18     8     2     6    13    17    11     3     1
  u_core.group[3].u_checker                232  2162.4   970.8     24    14     9     5     9    12    23     8     6
  u_core.u_fail_log.u_log0                  65  1463.0  1461.9     17     9     7     7     9    17    13     3    10
  u_core.u_fail_log.u_log1                  65  1407.4  1497.3     47    51    44    37    33    31    51    30    31
  u_core.u_ring                            345  1976.8  1293.9     20     8     7     7     5    17    11     2    11
  u_core.u_status                            6  1659.8  2194.3     33    22    14     9     4     1    30     5    10
  u_core.u_bist                            105  1473.7  1541.0     77    83    84    80    80    80    76    72    65
  u_core.u_sequencer                       740  2174.4  1219.4     54    53    53    53    54    53    51    48    42
  u_core.u_fail_log                        674  1734.8  1413.3     72    70    60    54    49    46    71    46    54

Effect on the layout
--------------------

==============================  ===================  ===================
figure                          release 1.1          release 1.2
==============================  ===================  ===================
spare cells                     none                 660, 8,673 um2
standard-cell area              961,895 um2          972,284 um2
placed cells                    50,560               51,075
utilization of the L, placed    52.1%                52.3%
hold buffers, tree stage        351                  797
hold buffers, routing stage     146                  396
hold buffers, routed ECO        88                   520
worst setup, slow               +0.990 ns            +1.098 ns
worst hold, fast                +0.094 ns            +0.062 ns
full-load power                 24.22 mW             23.96 mW
clock network power             5.97 mW              5.79 mW
IR drop at full load            0.29% (3.51 mV)      0.31% (3.70 mV)
==============================  ===================  ===================

The release record gives every mode and corner. The spare area is 0.89% of
the final standard-cell area. The hold buffers rose from 585 to 1,713 in the
same release as two repair changes: the delay lines' cell no longer serves
hold repair, and the routed-wire repair aims at 0.1 ns instead of 0.05 ns.
The clock tree record (section Hold cells of release 1.2 by cause) separates
them: the margin adds 380 cells and the barred delay cell 127. The buffers
are small, and the full-load power still fell by 0.26 mW, mostly in the
clock network.

No spare cell is used on this layout. Every spare input is tied low through
the cluster's eight tie cells, and the floorplan check and sign-off's scan,
structure and four-state reset checks pass with the spare flops off the
chains.
