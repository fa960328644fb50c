# ==============================================================================
# odell_dsq.sources.toml    IR-drop feed points, written by scripts/power_sources.tcl
# ==============================================================================

# Generated from the power grid by 'make sources'. Do not edit by hand.

[power]
sources.VDD = [
  ["M7", 105.680, 105.000],
  ["M7", 105.680, 125.000],
  ["M7", 105.680, 145.000],
  ["M7", 105.680, 165.000],
  ["M7", 105.680, 25.000],
  ["M7", 105.680, 45.000],
  ["M7", 105.680, 5.000],
  ["M7", 105.680, 65.000],
  ["M7", 105.680, 85.000],
  ["M7", 116.480, 105.000],
  ["M7", 116.480, 125.000],
  ["M7", 116.480, 145.000],
  ["M7", 116.480, 165.000],
  ["M7", 116.480, 25.000],
  ["M7", 116.480, 45.000],
  ["M7", 116.480, 5.000],
  ["M7", 116.480, 65.000],
  ["M7", 116.480, 85.000],
  ["M7", 127.280, 105.000],
  ["M7", 127.280, 125.000],
  ["M7", 127.280, 145.000],
  ["M7", 127.280, 165.000],
  ["M7", 127.280, 25.000],
  ["M7", 127.280, 45.000],
  ["M7", 127.280, 5.000],
  ["M7", 127.280, 65.000],
  ["M7", 127.280, 85.000],
  ["M7", 138.080, 105.000],
  ["M7", 138.080, 125.000],
  ["M7", 138.080, 145.000],
  ["M7", 138.080, 165.000],
  ["M7", 138.080, 25.000],
  ["M7", 138.080, 45.000],
  ["M7", 138.080, 5.000],
  ["M7", 138.080, 65.000],
  ["M7", 138.080, 85.000],
  ["M7", 148.880, 105.000],
  ["M7", 148.880, 125.000],
  ["M7", 148.880, 145.000],
  ["M7", 148.880, 165.000],
  ["M7", 148.880, 25.000],
  ["M7", 148.880, 45.000],
  ["M7", 148.880, 5.000],
  ["M7", 148.880, 65.000],
  ["M7", 148.880, 85.000],
  ["M7", 159.680, 105.000],
  ["M7", 159.680, 125.000],
  ["M7", 159.680, 145.000],
  ["M7", 159.680, 165.000],
  ["M7", 159.680, 25.000],
  ["M7", 159.680, 45.000],
  ["M7", 159.680, 5.000],
  ["M7", 159.680, 65.000],
  ["M7", 159.680, 85.000],
  ["M7", 170.480, 105.000],
  ["M7", 170.480, 125.000],
  ["M7", 170.480, 145.000],
  ["M7", 170.480, 165.000],
  ["M7", 170.480, 25.000],
  ["M7", 170.480, 45.000],
  ["M7", 170.480, 5.000],
  ["M7", 170.480, 65.000],
  ["M7", 170.480, 85.000],
  ["M7", 19.280, 105.000],
  ["M7", 19.280, 125.000],
  ["M7", 19.280, 145.000],
  ["M7", 19.280, 165.000],
  ["M7", 30.080, 105.000],
  ["M7", 30.080, 125.000],
  ["M7", 30.080, 145.000],
  ["M7", 30.080, 165.000],
  ["M7", 40.880, 105.000],
  ["M7", 40.880, 125.000],
  ["M7", 40.880, 145.000],
  ["M7", 40.880, 165.000],
  ["M7", 51.680, 105.000],
  ["M7", 51.680, 125.000],
  ["M7", 51.680, 145.000],
  ["M7", 51.680, 165.000],
  ["M7", 62.480, 105.000],
  ["M7", 62.480, 125.000],
  ["M7", 62.480, 145.000],
  ["M7", 62.480, 165.000],
  ["M7", 73.280, 105.000],
  ["M7", 73.280, 125.000],
  ["M7", 73.280, 145.000],
  ["M7", 73.280, 165.000],
  ["M7", 8.480, 105.000],
  ["M7", 8.480, 125.000],
  ["M7", 8.480, 145.000],
  ["M7", 8.480, 165.000],
  ["M7", 84.080, 105.000],
  ["M7", 84.080, 125.000],
  ["M7", 84.080, 145.000],
  ["M7", 84.080, 165.000],
  ["M7", 94.880, 105.000],
  ["M7", 94.880, 125.000],
  ["M7", 94.880, 145.000],
  ["M7", 94.880, 165.000],
  ["M7", 94.880, 25.000],
  ["M7", 94.880, 45.000],
  ["M7", 94.880, 5.000],
  ["M7", 94.880, 65.000],
  ["M7", 94.880, 85.000],
]
sources.VSS = [
  ["M7", 100.280, 115.000],
  ["M7", 100.280, 135.000],
  ["M7", 100.280, 15.000],
  ["M7", 100.280, 155.000],
  ["M7", 100.280, 175.000],
  ["M7", 100.280, 35.000],
  ["M7", 100.280, 55.000],
  ["M7", 100.280, 75.000],
  ["M7", 100.280, 95.000],
  ["M7", 111.080, 115.000],
  ["M7", 111.080, 135.000],
  ["M7", 111.080, 15.000],
  ["M7", 111.080, 155.000],
  ["M7", 111.080, 175.000],
  ["M7", 111.080, 35.000],
  ["M7", 111.080, 55.000],
  ["M7", 111.080, 75.000],
  ["M7", 111.080, 95.000],
  ["M7", 121.880, 115.000],
  ["M7", 121.880, 135.000],
  ["M7", 121.880, 15.000],
  ["M7", 121.880, 155.000],
  ["M7", 121.880, 175.000],
  ["M7", 121.880, 35.000],
  ["M7", 121.880, 55.000],
  ["M7", 121.880, 75.000],
  ["M7", 121.880, 95.000],
  ["M7", 13.880, 115.000],
  ["M7", 13.880, 135.000],
  ["M7", 13.880, 155.000],
  ["M7", 13.880, 175.000],
  ["M7", 13.880, 95.000],
  ["M7", 132.680, 115.000],
  ["M7", 132.680, 135.000],
  ["M7", 132.680, 15.000],
  ["M7", 132.680, 155.000],
  ["M7", 132.680, 175.000],
  ["M7", 132.680, 35.000],
  ["M7", 132.680, 55.000],
  ["M7", 132.680, 75.000],
  ["M7", 132.680, 95.000],
  ["M7", 143.480, 115.000],
  ["M7", 143.480, 135.000],
  ["M7", 143.480, 15.000],
  ["M7", 143.480, 155.000],
  ["M7", 143.480, 175.000],
  ["M7", 143.480, 35.000],
  ["M7", 143.480, 55.000],
  ["M7", 143.480, 75.000],
  ["M7", 143.480, 95.000],
  ["M7", 154.280, 115.000],
  ["M7", 154.280, 135.000],
  ["M7", 154.280, 15.000],
  ["M7", 154.280, 155.000],
  ["M7", 154.280, 175.000],
  ["M7", 154.280, 35.000],
  ["M7", 154.280, 55.000],
  ["M7", 154.280, 75.000],
  ["M7", 154.280, 95.000],
  ["M7", 165.080, 115.000],
  ["M7", 165.080, 135.000],
  ["M7", 165.080, 15.000],
  ["M7", 165.080, 155.000],
  ["M7", 165.080, 175.000],
  ["M7", 165.080, 35.000],
  ["M7", 165.080, 55.000],
  ["M7", 165.080, 75.000],
  ["M7", 165.080, 95.000],
  ["M7", 175.880, 115.000],
  ["M7", 175.880, 135.000],
  ["M7", 175.880, 15.000],
  ["M7", 175.880, 155.000],
  ["M7", 175.880, 175.000],
  ["M7", 175.880, 35.000],
  ["M7", 175.880, 55.000],
  ["M7", 175.880, 75.000],
  ["M7", 175.880, 95.000],
  ["M7", 24.680, 115.000],
  ["M7", 24.680, 135.000],
  ["M7", 24.680, 155.000],
  ["M7", 24.680, 175.000],
  ["M7", 24.680, 95.000],
  ["M7", 3.080, 115.000],
  ["M7", 3.080, 135.000],
  ["M7", 3.080, 155.000],
  ["M7", 3.080, 175.000],
  ["M7", 3.080, 95.000],
  ["M7", 35.480, 115.000],
  ["M7", 35.480, 135.000],
  ["M7", 35.480, 155.000],
  ["M7", 35.480, 175.000],
  ["M7", 35.480, 95.000],
  ["M7", 46.280, 115.000],
  ["M7", 46.280, 135.000],
  ["M7", 46.280, 155.000],
  ["M7", 46.280, 175.000],
  ["M7", 46.280, 95.000],
  ["M7", 57.080, 115.000],
  ["M7", 57.080, 135.000],
  ["M7", 57.080, 155.000],
  ["M7", 57.080, 175.000],
  ["M7", 57.080, 95.000],
  ["M7", 67.880, 115.000],
  ["M7", 67.880, 135.000],
  ["M7", 67.880, 155.000],
  ["M7", 67.880, 175.000],
  ["M7", 67.880, 95.000],
  ["M7", 78.680, 115.000],
  ["M7", 78.680, 135.000],
  ["M7", 78.680, 155.000],
  ["M7", 78.680, 175.000],
  ["M7", 78.680, 95.000],
  ["M7", 89.480, 115.000],
  ["M7", 89.480, 135.000],
  ["M7", 89.480, 155.000],
  ["M7", 89.480, 175.000],
  ["M7", 89.480, 95.000],
]
