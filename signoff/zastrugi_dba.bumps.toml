# Bump feed points for a 430.000 x 108.000 um die, written by signoff/power_sources.py
[power]
sources.VDD = [
  ["M9", 25.000, 25.000],
  ["M9", 75.000, 25.000],
  ["M9", 125.000, 25.000],
  ["M9", 175.000, 25.000],
  ["M9", 225.000, 25.000],
  ["M9", 275.000, 25.000],
  ["M9", 325.000, 25.000],
  ["M9", 375.000, 25.000],
  ["M9", 425.000, 25.000],
  ["M9", 25.000, 75.000],
  ["M9", 75.000, 75.000],
  ["M9", 125.000, 75.000],
  ["M9", 175.000, 75.000],
  ["M9", 225.000, 75.000],
  ["M9", 275.000, 75.000],
  ["M9", 325.000, 75.000],
  ["M9", 375.000, 75.000],
  ["M9", 425.000, 75.000]
]
sources.VSS = [
  ["M9", 50.000, 50.000],
  ["M9", 100.000, 50.000],
  ["M9", 150.000, 50.000],
  ["M9", 200.000, 50.000],
  ["M9", 250.000, 50.000],
  ["M9", 300.000, 50.000],
  ["M9", 350.000, 50.000],
  ["M9", 400.000, 50.000],
  ["M9", 50.000, 100.000],
  ["M9", 100.000, 100.000],
  ["M9", 150.000, 100.000],
  ["M9", 200.000, 100.000],
  ["M9", 250.000, 100.000],
  ["M9", 300.000, 100.000],
  ["M9", 350.000, 100.000],
  ["M9", 400.000, 100.000]
]
