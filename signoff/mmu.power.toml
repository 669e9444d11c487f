# Power feed points
# Written by scripts/power_sources.py from the die of build/flow/3_place.def (3207.120 x 2564.960 um),
# for met5 straps 3.2 um wide at a pitch of 180.0 um from 90.0 um.
# Run the script again after the outline changes, and do not edit by hand.

[power]
sources.VDD = [
  ["met5", 1.600, 90.000],
  ["met5", 3205.520, 90.000],
  ["met5", 1.600, 270.000],
  ["met5", 3205.520, 270.000],
  ["met5", 1.600, 450.000],
  ["met5", 3205.520, 450.000],
  ["met5", 1.600, 630.000],
  ["met5", 3205.520, 630.000],
  ["met5", 1.600, 810.000],
  ["met5", 3205.520, 810.000],
  ["met5", 1.600, 990.000],
  ["met5", 3205.520, 990.000],
  ["met5", 1.600, 1170.000],
  ["met5", 3205.520, 1170.000],
  ["met5", 1.600, 1350.000],
  ["met5", 3205.520, 1350.000],
  ["met5", 1.600, 1530.000],
  ["met5", 3205.520, 1530.000],
  ["met5", 1.600, 1710.000],
  ["met5", 3205.520, 1710.000],
  ["met5", 1.600, 1890.000],
  ["met5", 3205.520, 1890.000],
  ["met5", 1.600, 2070.000],
  ["met5", 3205.520, 2070.000],
  ["met5", 1.600, 2250.000],
  ["met5", 3205.520, 2250.000],
  ["met5", 1.600, 2430.000],
  ["met5", 3205.520, 2430.000],
]
sources.VSS = [
  ["met5", 1.600, 180.000],
  ["met5", 3205.520, 180.000],
  ["met5", 1.600, 360.000],
  ["met5", 3205.520, 360.000],
  ["met5", 1.600, 540.000],
  ["met5", 3205.520, 540.000],
  ["met5", 1.600, 720.000],
  ["met5", 3205.520, 720.000],
  ["met5", 1.600, 900.000],
  ["met5", 3205.520, 900.000],
  ["met5", 1.600, 1080.000],
  ["met5", 3205.520, 1080.000],
  ["met5", 1.600, 1260.000],
  ["met5", 3205.520, 1260.000],
  ["met5", 1.600, 1440.000],
  ["met5", 3205.520, 1440.000],
  ["met5", 1.600, 1620.000],
  ["met5", 3205.520, 1620.000],
  ["met5", 1.600, 1800.000],
  ["met5", 3205.520, 1800.000],
  ["met5", 1.600, 1980.000],
  ["met5", 3205.520, 1980.000],
  ["met5", 1.600, 2160.000],
  ["met5", 3205.520, 2160.000],
  ["met5", 1.600, 2340.000],
  ["met5", 3205.520, 2340.000],
  ["met5", 1.600, 2520.000],
  ["met5", 3205.520, 2520.000],
]
