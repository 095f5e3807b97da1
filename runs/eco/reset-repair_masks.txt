release 1.2 top -> release 1.5 top (run top-eco-005), make compare-masks: build/rir_top/eco/saturated/rir_top.gds -> build/rir_top/eco/reset-repair/rir_top.gds, top cell rir_top
base layers: 1/0 well drawing, 1/251 well pin, 2/0 fin drawing, 3/251 P_SUB pin, 7/0 Gate drawing, 10/0 GCut drawing, 11/0 Active drawing, 12/0 Nselect drawing, 13/0 Pselect drawing, 16/0 LIG drawing, 17/0 LISD drawing, 18/0 V0 drawing, 88/0 SDT drawing, 98/0 LVT drawing, 100/0 BOUNDARY drawing, 235/0 ?
layer    name             base  state          area um2
1/0      well drawing     yes   unchanged        0.0000
1/251    well pin         yes   unchanged        0.0000
2/0      fin drawing      yes   unchanged        0.0000
3/251    P_SUB pin        yes   unchanged        0.0000
7/0      Gate drawing     yes   unchanged        0.0000
10/0     GCut drawing     yes   unchanged        0.0000
11/0     Active drawing   yes   unchanged        0.0000
12/0     Nselect drawing  yes   unchanged        0.0000
13/0     Pselect drawing  yes   unchanged        0.0000
16/0     LIG drawing      yes   unchanged        0.0000
17/0     LISD drawing     yes   unchanged        0.0000
18/0     V0 drawing       yes   unchanged        0.0000
19/0     M1 drawing             unchanged        0.0000
19/2     M1 label               unchanged        0.0000
19/251   M1 pin                 unchanged        0.0000
20/0     M2 drawing             changed          1.6332
20/2     M2 label               unchanged        0.0000
20/251   M2 pin                 unchanged        0.0000
21/0     V1 drawing             changed          0.0829
25/0     V2 drawing             changed          0.1620
30/0     M3 drawing             changed          2.6675
31/0                            unchanged        0.0000
32/0                            unchanged        0.0000
35/0     V3 drawing             changed          0.1452
40/0     M4 drawing             changed          7.8139
40/2     M4 label               unchanged        0.0000
40/251   M4 pin                 unchanged        0.0000
45/0     V4 drawing             changed          0.2068
50/0     M5 drawing             changed         25.0363
50/2     M5 label               unchanged        0.0000
50/251   M5 pin                 unchanged        0.0000
55/0     V5 drawing             changed          0.1905
60/0     M6 drawing             changed         20.9980
60/2     M6 label               unchanged        0.0000
60/251   M6 pin                 unchanged        0.0000
65/0     V6 drawing             changed          0.0594
70/0     M7 drawing             changed          3.5583
70/2     M7 label               unchanged        0.0000
70/251   M7 pin                 unchanged        0.0000
88/0     SDT drawing      yes   unchanged        0.0000
98/0     LVT drawing      yes   unchanged        0.0000
100/0    BOUNDARY drawing yes   unchanged        0.0000
235/0                     yes   unchanged        0.0000
Text labels, dates and library names are not compared.
pass: no base layer changed
