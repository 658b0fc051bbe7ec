# ===========================================================================
# souris_dmr.bumps.toml : supply feed points, written by flow/top/bumps.py
# ===========================================================================

[power]
sources.VDD = [
  ["M9", 10.800, 14.000],
  ["M9", 10.800, 20.000],
  ["M9", 10.800, 26.000],
  ["M9", 10.800, 57.200],
  ["M9", 10.800, 63.200],
  ["M9", 10.800, 69.200],
  ["M9", 10.800, 100.400],
  ["M9", 10.800, 106.400],
  ["M9", 10.800, 112.400],
  ["M9", 10.800, 143.600],
  ["M9", 10.800, 149.600],
  ["M9", 10.800, 155.600],
  ["M9", 10.800, 186.800],
  ["M9", 10.800, 192.800],
  ["M9", 10.800, 198.800],
  ["M9", 54.000, 14.000],
  ["M9", 54.000, 20.000],
  ["M9", 54.000, 26.000],
  ["M9", 54.000, 57.200],
  ["M9", 54.000, 63.200],
  ["M9", 54.000, 69.200],
  ["M9", 54.000, 100.400],
  ["M9", 54.000, 106.400],
  ["M9", 54.000, 112.400],
  ["M9", 54.000, 143.600],
  ["M9", 54.000, 149.600],
  ["M9", 54.000, 155.600],
  ["M9", 54.000, 186.800],
  ["M9", 54.000, 192.800],
  ["M9", 54.000, 198.800],
  ["M9", 97.200, 14.000],
  ["M9", 97.200, 20.000],
  ["M9", 97.200, 26.000],
  ["M9", 97.200, 57.200],
  ["M9", 97.200, 63.200],
  ["M9", 97.200, 69.200],
  ["M9", 97.200, 100.400],
  ["M9", 97.200, 106.400],
  ["M9", 97.200, 112.400],
  ["M9", 97.200, 143.600],
  ["M9", 97.200, 149.600],
  ["M9", 97.200, 155.600],
  ["M9", 97.200, 186.800],
  ["M9", 97.200, 192.800],
  ["M9", 97.200, 198.800],
  ["M9", 140.400, 14.000],
  ["M9", 140.400, 20.000],
  ["M9", 140.400, 26.000],
  ["M9", 140.400, 57.200],
  ["M9", 140.400, 63.200],
  ["M9", 140.400, 69.200],
  ["M9", 140.400, 100.400],
  ["M9", 140.400, 106.400],
  ["M9", 140.400, 112.400],
  ["M9", 140.400, 143.600],
  ["M9", 140.400, 149.600],
  ["M9", 140.400, 155.600],
  ["M9", 140.400, 186.800],
  ["M9", 140.400, 192.800],
  ["M9", 140.400, 198.800],
  ["M9", 183.600, 14.000],
  ["M9", 183.600, 20.000],
  ["M9", 183.600, 26.000],
  ["M9", 183.600, 57.200],
  ["M9", 183.600, 63.200],
  ["M9", 183.600, 69.200],
  ["M9", 183.600, 100.400],
  ["M9", 183.600, 106.400],
  ["M9", 183.600, 112.400],
  ["M9", 183.600, 143.600],
  ["M9", 183.600, 149.600],
  ["M9", 183.600, 155.600],
  ["M9", 183.600, 186.800],
  ["M9", 183.600, 192.800],
  ["M9", 183.600, 198.800],
  ["M9", 226.800, 14.000],
  ["M9", 226.800, 20.000],
  ["M9", 226.800, 26.000],
  ["M9", 226.800, 57.200],
  ["M9", 226.800, 63.200],
  ["M9", 226.800, 69.200],
  ["M9", 226.800, 100.400],
  ["M9", 226.800, 106.400],
  ["M9", 226.800, 112.400],
  ["M9", 226.800, 143.600],
  ["M9", 226.800, 149.600],
  ["M9", 226.800, 155.600],
  ["M9", 226.800, 186.800],
  ["M9", 226.800, 192.800],
  ["M9", 226.800, 198.800],
  ["M9", 270.000, 14.000],
  ["M9", 270.000, 20.000],
  ["M9", 270.000, 26.000],
  ["M9", 270.000, 57.200],
  ["M9", 270.000, 63.200],
  ["M9", 270.000, 69.200],
  ["M9", 270.000, 100.400],
  ["M9", 270.000, 106.400],
  ["M9", 270.000, 112.400],
  ["M9", 270.000, 143.600],
  ["M9", 270.000, 149.600],
  ["M9", 270.000, 155.600],
  ["M9", 270.000, 186.800],
  ["M9", 270.000, 192.800],
  ["M9", 270.000, 198.800],
  ["M9", 313.200, 14.000],
  ["M9", 313.200, 20.000],
  ["M9", 313.200, 26.000],
  ["M9", 313.200, 57.200],
  ["M9", 313.200, 63.200],
  ["M9", 313.200, 69.200],
  ["M9", 313.200, 100.400],
  ["M9", 313.200, 106.400],
  ["M9", 313.200, 112.400],
  ["M9", 313.200, 143.600],
  ["M9", 313.200, 149.600],
  ["M9", 313.200, 155.600],
  ["M9", 313.200, 186.800],
  ["M9", 313.200, 192.800],
  ["M9", 313.200, 198.800],
  ["M9", 356.400, 14.000],
  ["M9", 356.400, 20.000],
  ["M9", 356.400, 26.000],
  ["M9", 356.400, 57.200],
  ["M9", 356.400, 63.200],
  ["M9", 356.400, 69.200],
  ["M9", 356.400, 100.400],
  ["M9", 356.400, 106.400],
  ["M9", 356.400, 112.400],
  ["M9", 356.400, 143.600],
  ["M9", 356.400, 149.600],
  ["M9", 356.400, 155.600],
  ["M9", 356.400, 186.800],
  ["M9", 356.400, 192.800],
  ["M9", 356.400, 198.800],
  ["M9", 399.600, 14.000],
  ["M9", 399.600, 20.000],
  ["M9", 399.600, 26.000],
  ["M9", 399.600, 57.200],
  ["M9", 399.600, 63.200],
  ["M9", 399.600, 69.200],
  ["M9", 399.600, 100.400],
  ["M9", 399.600, 106.400],
  ["M9", 399.600, 112.400],
  ["M9", 399.600, 143.600],
  ["M9", 399.600, 149.600],
  ["M9", 399.600, 155.600],
  ["M9", 399.600, 186.800],
  ["M9", 399.600, 192.800],
  ["M9", 399.600, 198.800],
]
sources.VSS = [
  ["M9", 5.400, 35.600],
  ["M9", 5.400, 41.600],
  ["M9", 5.400, 47.600],
  ["M9", 5.400, 78.800],
  ["M9", 5.400, 84.800],
  ["M9", 5.400, 90.800],
  ["M9", 5.400, 122.000],
  ["M9", 5.400, 128.000],
  ["M9", 5.400, 134.000],
  ["M9", 5.400, 165.200],
  ["M9", 5.400, 171.200],
  ["M9", 5.400, 177.200],
  ["M9", 48.600, 35.600],
  ["M9", 48.600, 41.600],
  ["M9", 48.600, 47.600],
  ["M9", 48.600, 78.800],
  ["M9", 48.600, 84.800],
  ["M9", 48.600, 90.800],
  ["M9", 48.600, 122.000],
  ["M9", 48.600, 128.000],
  ["M9", 48.600, 134.000],
  ["M9", 48.600, 165.200],
  ["M9", 48.600, 171.200],
  ["M9", 48.600, 177.200],
  ["M9", 91.800, 35.600],
  ["M9", 91.800, 41.600],
  ["M9", 91.800, 47.600],
  ["M9", 91.800, 78.800],
  ["M9", 91.800, 84.800],
  ["M9", 91.800, 90.800],
  ["M9", 91.800, 122.000],
  ["M9", 91.800, 128.000],
  ["M9", 91.800, 134.000],
  ["M9", 91.800, 165.200],
  ["M9", 91.800, 171.200],
  ["M9", 91.800, 177.200],
  ["M9", 135.000, 35.600],
  ["M9", 135.000, 41.600],
  ["M9", 135.000, 47.600],
  ["M9", 135.000, 78.800],
  ["M9", 135.000, 84.800],
  ["M9", 135.000, 90.800],
  ["M9", 135.000, 122.000],
  ["M9", 135.000, 128.000],
  ["M9", 135.000, 134.000],
  ["M9", 135.000, 165.200],
  ["M9", 135.000, 171.200],
  ["M9", 135.000, 177.200],
  ["M9", 178.200, 35.600],
  ["M9", 178.200, 41.600],
  ["M9", 178.200, 47.600],
  ["M9", 178.200, 78.800],
  ["M9", 178.200, 84.800],
  ["M9", 178.200, 90.800],
  ["M9", 178.200, 122.000],
  ["M9", 178.200, 128.000],
  ["M9", 178.200, 134.000],
  ["M9", 178.200, 165.200],
  ["M9", 178.200, 171.200],
  ["M9", 178.200, 177.200],
  ["M9", 221.400, 35.600],
  ["M9", 221.400, 41.600],
  ["M9", 221.400, 47.600],
  ["M9", 221.400, 78.800],
  ["M9", 221.400, 84.800],
  ["M9", 221.400, 90.800],
  ["M9", 221.400, 122.000],
  ["M9", 221.400, 128.000],
  ["M9", 221.400, 134.000],
  ["M9", 221.400, 165.200],
  ["M9", 221.400, 171.200],
  ["M9", 221.400, 177.200],
  ["M9", 264.600, 35.600],
  ["M9", 264.600, 41.600],
  ["M9", 264.600, 47.600],
  ["M9", 264.600, 78.800],
  ["M9", 264.600, 84.800],
  ["M9", 264.600, 90.800],
  ["M9", 264.600, 122.000],
  ["M9", 264.600, 128.000],
  ["M9", 264.600, 134.000],
  ["M9", 264.600, 165.200],
  ["M9", 264.600, 171.200],
  ["M9", 264.600, 177.200],
  ["M9", 307.800, 35.600],
  ["M9", 307.800, 41.600],
  ["M9", 307.800, 47.600],
  ["M9", 307.800, 78.800],
  ["M9", 307.800, 84.800],
  ["M9", 307.800, 90.800],
  ["M9", 307.800, 122.000],
  ["M9", 307.800, 128.000],
  ["M9", 307.800, 134.000],
  ["M9", 307.800, 165.200],
  ["M9", 307.800, 171.200],
  ["M9", 307.800, 177.200],
  ["M9", 351.000, 35.600],
  ["M9", 351.000, 41.600],
  ["M9", 351.000, 47.600],
  ["M9", 351.000, 78.800],
  ["M9", 351.000, 84.800],
  ["M9", 351.000, 90.800],
  ["M9", 351.000, 122.000],
  ["M9", 351.000, 128.000],
  ["M9", 351.000, 134.000],
  ["M9", 351.000, 165.200],
  ["M9", 351.000, 171.200],
  ["M9", 351.000, 177.200],
  ["M9", 394.200, 35.600],
  ["M9", 394.200, 41.600],
  ["M9", 394.200, 47.600],
  ["M9", 394.200, 78.800],
  ["M9", 394.200, 84.800],
  ["M9", 394.200, 90.800],
  ["M9", 394.200, 122.000],
  ["M9", 394.200, 128.000],
  ["M9", 394.200, 134.000],
  ["M9", 394.200, 165.200],
  ["M9", 394.200, 171.200],
  ["M9", 394.200, 177.200],
]
