# make compare-masks on the tile's all-layer trial (trial-tile-gates) against release 1.1's tile: exit 1
build/rir_tile/rir_tile.gds -> build/rir_tile/eco/trial-tile-gates/rir_tile.gds, top cell rir_tile
base layers: 1/0 well drawing, 1/251 well pin, 2/0 fin drawing, 3/251 P_SUB pin, 7/0 Gate drawing, 10/0 GCut drawing, 11/0 Active drawing, 12/0 Nselect drawing, 13/0 Pselect drawing, 16/0 LIG drawing, 17/0 LISD drawing, 18/0 V0 drawing, 88/0 SDT drawing, 98/0 LVT drawing, 100/0 BOUNDARY drawing
layer    name             base  state          area um2
10/0     GCut drawing     yes   changed          0.0214
11/0     Active drawing   yes   changed          0.1467
16/0     LIG drawing      yes   changed          0.0178
17/0     LISD drawing     yes   changed          0.0850
18/0     V0 drawing       yes   changed          0.0168
19/0     M1 drawing             changed          0.1118
20/0     M2 drawing             changed          0.1293
21/0     V1 drawing             changed          0.0052
25/0     V2 drawing             changed          0.0165
30/0     M3 drawing             changed          0.4210
35/0     V3 drawing             changed          0.0272
40/0     M4 drawing             changed          1.6349
45/0     V4 drawing             changed          0.0409
50/0     M5 drawing             changed          2.6078
55/0     V5 drawing             changed          0.0131
60/0     M6 drawing             changed          0.8244
88/0     SDT drawing      yes   changed          0.0622
98/0     LVT drawing      yes   changed          0.0875
Text labels, dates and library names are not compared.
FAIL: base layers changed: 10/0, 11/0, 16/0, 17/0, 18/0, 88/0, 98/0
