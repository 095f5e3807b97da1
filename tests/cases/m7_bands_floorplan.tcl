# Floorplan settings for the reserved-band check cases: a 20 x 10 um outline with three bands
set outline {20.000 10.000}
set m7_reserved {
  {1.472 3.104}
  {8.000 9.984}
  {15.040 16.032}
}
