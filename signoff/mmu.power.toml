# Power feed points
# Written by scripts/power_sources.py from the die of build/flow/6_final.def (3145.940 x 2516.000 um),
# for met5 straps 3.2 um wide at a pitch of 180.0 um from 90.0 um.
# Run the script again after the outline changes, and do not edit by hand.

[power]
sources.VDD = [
  ["met5", 1.600, 90.000],
  ["met5", 3144.340, 90.000],
  ["met5", 1.600, 270.000],
  ["met5", 3144.340, 270.000],
  ["met5", 1.600, 450.000],
  ["met5", 3144.340, 450.000],
  ["met5", 1.600, 630.000],
  ["met5", 3144.340, 630.000],
  ["met5", 1.600, 810.000],
  ["met5", 3144.340, 810.000],
  ["met5", 1.600, 990.000],
  ["met5", 3144.340, 990.000],
  ["met5", 1.600, 1170.000],
  ["met5", 3144.340, 1170.000],
  ["met5", 1.600, 1350.000],
  ["met5", 3144.340, 1350.000],
  ["met5", 1.600, 1530.000],
  ["met5", 3144.340, 1530.000],
  ["met5", 1.600, 1710.000],
  ["met5", 3144.340, 1710.000],
  ["met5", 1.600, 1890.000],
  ["met5", 3144.340, 1890.000],
  ["met5", 1.600, 2070.000],
  ["met5", 3144.340, 2070.000],
  ["met5", 1.600, 2250.000],
  ["met5", 3144.340, 2250.000],
  ["met5", 1.600, 2430.000],
  ["met5", 3144.340, 2430.000],
]
sources.VSS = [
  ["met5", 1.600, 180.000],
  ["met5", 3144.340, 180.000],
  ["met5", 1.600, 360.000],
  ["met5", 3144.340, 360.000],
  ["met5", 1.600, 540.000],
  ["met5", 3144.340, 540.000],
  ["met5", 1.600, 720.000],
  ["met5", 3144.340, 720.000],
  ["met5", 1.600, 900.000],
  ["met5", 3144.340, 900.000],
  ["met5", 1.600, 1080.000],
  ["met5", 3144.340, 1080.000],
  ["met5", 1.600, 1260.000],
  ["met5", 3144.340, 1260.000],
  ["met5", 1.600, 1440.000],
  ["met5", 3144.340, 1440.000],
  ["met5", 1.600, 1620.000],
  ["met5", 3144.340, 1620.000],
  ["met5", 1.600, 1800.000],
  ["met5", 3144.340, 1800.000],
  ["met5", 1.600, 1980.000],
  ["met5", 3144.340, 1980.000],
  ["met5", 1.600, 2160.000],
  ["met5", 3144.340, 2160.000],
  ["met5", 1.600, 2340.000],
  ["met5", 3144.340, 2340.000],
]
