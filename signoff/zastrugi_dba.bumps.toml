# Feed points on the M9 straps under each bump pad, written by signoff/power_sources.py
# from the grid script's bumps and the power grid of the layout
[power]
sources.VDD = [
  ["M9", 39.442, 35.660],
  ["M9", 39.442, 37.660],
  ["M9", 39.442, 39.660],
  ["M9", 39.442, 41.660],
  ["M9", 39.442, 43.660],
  ["M9", 39.442, 45.660],
  ["M9", 39.442, 47.660],
  ["M9", 39.442, 49.660],
  ["M9", 39.442, 51.660],
  ["M9", 33.886, 35.660],
  ["M9", 33.886, 37.660],
  ["M9", 33.886, 39.660],
  ["M9", 33.886, 41.660],
  ["M9", 33.886, 43.660],
  ["M9", 33.886, 45.660],
  ["M9", 33.886, 47.660],
  ["M9", 33.886, 49.660],
  ["M9", 33.886, 51.660],
  ["M9", 28.330, 35.660],
  ["M9", 28.330, 37.660],
  ["M9", 28.330, 39.660],
  ["M9", 28.330, 41.660],
  ["M9", 28.330, 43.660],
  ["M9", 28.330, 45.660],
  ["M9", 28.330, 47.660],
  ["M9", 28.330, 49.660],
  ["M9", 28.330, 51.660],
  ["M9", 39.442, 85.660],
  ["M9", 39.442, 87.660],
  ["M9", 39.442, 89.660],
  ["M9", 39.442, 91.660],
  ["M9", 39.442, 93.660],
  ["M9", 39.442, 95.660],
  ["M9", 39.442, 97.660],
  ["M9", 39.442, 99.660],
  ["M9", 39.442, 101.660],
  ["M9", 33.886, 85.660],
  ["M9", 33.886, 87.660],
  ["M9", 33.886, 89.660],
  ["M9", 33.886, 91.660],
  ["M9", 33.886, 93.660],
  ["M9", 33.886, 95.660],
  ["M9", 33.886, 97.660],
  ["M9", 33.886, 99.660],
  ["M9", 33.886, 101.660],
  ["M9", 28.330, 85.660],
  ["M9", 28.330, 87.660],
  ["M9", 28.330, 89.660],
  ["M9", 28.330, 91.660],
  ["M9", 28.330, 93.660],
  ["M9", 28.330, 95.660],
  ["M9", 28.330, 97.660],
  ["M9", 28.330, 99.660],
  ["M9", 28.330, 101.660],
  ["M9", 89.446, 35.660],
  ["M9", 89.446, 37.660],
  ["M9", 89.446, 39.660],
  ["M9", 89.446, 41.660],
  ["M9", 89.446, 43.660],
  ["M9", 89.446, 45.660],
  ["M9", 89.446, 47.660],
  ["M9", 89.446, 49.660],
  ["M9", 89.446, 51.660],
  ["M9", 83.890, 35.660],
  ["M9", 83.890, 37.660],
  ["M9", 83.890, 39.660],
  ["M9", 83.890, 41.660],
  ["M9", 83.890, 43.660],
  ["M9", 83.890, 45.660],
  ["M9", 83.890, 47.660],
  ["M9", 83.890, 49.660],
  ["M9", 83.890, 51.660],
  ["M9", 78.334, 35.660],
  ["M9", 78.334, 37.660],
  ["M9", 78.334, 39.660],
  ["M9", 78.334, 41.660],
  ["M9", 78.334, 43.660],
  ["M9", 78.334, 45.660],
  ["M9", 78.334, 47.660],
  ["M9", 78.334, 49.660],
  ["M9", 78.334, 51.660],
  ["M9", 89.446, 85.660],
  ["M9", 89.446, 87.660],
  ["M9", 89.446, 89.660],
  ["M9", 89.446, 91.660],
  ["M9", 89.446, 93.660],
  ["M9", 89.446, 95.660],
  ["M9", 89.446, 97.660],
  ["M9", 89.446, 99.660],
  ["M9", 89.446, 101.660],
  ["M9", 83.890, 85.660],
  ["M9", 83.890, 87.660],
  ["M9", 83.890, 89.660],
  ["M9", 83.890, 91.660],
  ["M9", 83.890, 93.660],
  ["M9", 83.890, 95.660],
  ["M9", 83.890, 97.660],
  ["M9", 83.890, 99.660],
  ["M9", 83.890, 101.660],
  ["M9", 78.334, 85.660],
  ["M9", 78.334, 87.660],
  ["M9", 78.334, 89.660],
  ["M9", 78.334, 91.660],
  ["M9", 78.334, 93.660],
  ["M9", 78.334, 95.660],
  ["M9", 78.334, 97.660],
  ["M9", 78.334, 99.660],
  ["M9", 78.334, 101.660],
  ["M9", 139.450, 35.660],
  ["M9", 139.450, 37.660],
  ["M9", 139.450, 39.660],
  ["M9", 139.450, 41.660],
  ["M9", 139.450, 43.660],
  ["M9", 139.450, 45.660],
  ["M9", 139.450, 47.660],
  ["M9", 139.450, 49.660],
  ["M9", 139.450, 51.660],
  ["M9", 133.894, 35.660],
  ["M9", 133.894, 37.660],
  ["M9", 133.894, 39.660],
  ["M9", 133.894, 41.660],
  ["M9", 133.894, 43.660],
  ["M9", 133.894, 45.660],
  ["M9", 133.894, 47.660],
  ["M9", 133.894, 49.660],
  ["M9", 133.894, 51.660],
  ["M9", 128.338, 35.660],
  ["M9", 128.338, 37.660],
  ["M9", 128.338, 39.660],
  ["M9", 128.338, 41.660],
  ["M9", 128.338, 43.660],
  ["M9", 128.338, 45.660],
  ["M9", 128.338, 47.660],
  ["M9", 128.338, 49.660],
  ["M9", 128.338, 51.660],
  ["M9", 139.450, 85.660],
  ["M9", 139.450, 87.660],
  ["M9", 139.450, 89.660],
  ["M9", 139.450, 91.660],
  ["M9", 139.450, 93.660],
  ["M9", 139.450, 95.660],
  ["M9", 139.450, 97.660],
  ["M9", 139.450, 99.660],
  ["M9", 139.450, 101.660],
  ["M9", 133.894, 85.660],
  ["M9", 133.894, 87.660],
  ["M9", 133.894, 89.660],
  ["M9", 133.894, 91.660],
  ["M9", 133.894, 93.660],
  ["M9", 133.894, 95.660],
  ["M9", 133.894, 97.660],
  ["M9", 133.894, 99.660],
  ["M9", 133.894, 101.660],
  ["M9", 128.338, 85.660],
  ["M9", 128.338, 87.660],
  ["M9", 128.338, 89.660],
  ["M9", 128.338, 91.660],
  ["M9", 128.338, 93.660],
  ["M9", 128.338, 95.660],
  ["M9", 128.338, 97.660],
  ["M9", 128.338, 99.660],
  ["M9", 128.338, 101.660],
  ["M9", 189.454, 35.660],
  ["M9", 189.454, 37.660],
  ["M9", 189.454, 39.660],
  ["M9", 189.454, 41.660],
  ["M9", 189.454, 43.660],
  ["M9", 189.454, 45.660],
  ["M9", 189.454, 47.660],
  ["M9", 189.454, 49.660],
  ["M9", 189.454, 51.660],
  ["M9", 183.898, 35.660],
  ["M9", 183.898, 37.660],
  ["M9", 183.898, 39.660],
  ["M9", 183.898, 41.660],
  ["M9", 183.898, 43.660],
  ["M9", 183.898, 45.660],
  ["M9", 183.898, 47.660],
  ["M9", 183.898, 49.660],
  ["M9", 183.898, 51.660],
  ["M9", 178.342, 35.660],
  ["M9", 178.342, 37.660],
  ["M9", 178.342, 39.660],
  ["M9", 178.342, 41.660],
  ["M9", 178.342, 43.660],
  ["M9", 178.342, 45.660],
  ["M9", 178.342, 47.660],
  ["M9", 178.342, 49.660],
  ["M9", 178.342, 51.660],
  ["M9", 189.454, 85.660],
  ["M9", 189.454, 87.660],
  ["M9", 189.454, 89.660],
  ["M9", 189.454, 91.660],
  ["M9", 189.454, 93.660],
  ["M9", 189.454, 95.660],
  ["M9", 189.454, 97.660],
  ["M9", 189.454, 99.660],
  ["M9", 189.454, 101.660],
  ["M9", 183.898, 85.660],
  ["M9", 183.898, 87.660],
  ["M9", 183.898, 89.660],
  ["M9", 183.898, 91.660],
  ["M9", 183.898, 93.660],
  ["M9", 183.898, 95.660],
  ["M9", 183.898, 97.660],
  ["M9", 183.898, 99.660],
  ["M9", 183.898, 101.660],
  ["M9", 178.342, 85.660],
  ["M9", 178.342, 87.660],
  ["M9", 178.342, 89.660],
  ["M9", 178.342, 91.660],
  ["M9", 178.342, 93.660],
  ["M9", 178.342, 95.660],
  ["M9", 178.342, 97.660],
  ["M9", 178.342, 99.660],
  ["M9", 178.342, 101.660],
  ["M9", 239.458, 35.660],
  ["M9", 239.458, 37.660],
  ["M9", 239.458, 39.660],
  ["M9", 239.458, 41.660],
  ["M9", 239.458, 43.660],
  ["M9", 239.458, 45.660],
  ["M9", 239.458, 47.660],
  ["M9", 239.458, 49.660],
  ["M9", 239.458, 51.660],
  ["M9", 233.902, 35.660],
  ["M9", 233.902, 37.660],
  ["M9", 233.902, 39.660],
  ["M9", 233.902, 41.660],
  ["M9", 233.902, 43.660],
  ["M9", 233.902, 45.660],
  ["M9", 233.902, 47.660],
  ["M9", 233.902, 49.660],
  ["M9", 233.902, 51.660],
  ["M9", 228.346, 35.660],
  ["M9", 228.346, 37.660],
  ["M9", 228.346, 39.660],
  ["M9", 228.346, 41.660],
  ["M9", 228.346, 43.660],
  ["M9", 228.346, 45.660],
  ["M9", 228.346, 47.660],
  ["M9", 228.346, 49.660],
  ["M9", 228.346, 51.660],
  ["M9", 239.458, 85.660],
  ["M9", 239.458, 87.660],
  ["M9", 239.458, 89.660],
  ["M9", 239.458, 91.660],
  ["M9", 239.458, 93.660],
  ["M9", 239.458, 95.660],
  ["M9", 239.458, 97.660],
  ["M9", 239.458, 99.660],
  ["M9", 239.458, 101.660],
  ["M9", 233.902, 85.660],
  ["M9", 233.902, 87.660],
  ["M9", 233.902, 89.660],
  ["M9", 233.902, 91.660],
  ["M9", 233.902, 93.660],
  ["M9", 233.902, 95.660],
  ["M9", 233.902, 97.660],
  ["M9", 233.902, 99.660],
  ["M9", 233.902, 101.660],
  ["M9", 228.346, 85.660],
  ["M9", 228.346, 87.660],
  ["M9", 228.346, 89.660],
  ["M9", 228.346, 91.660],
  ["M9", 228.346, 93.660],
  ["M9", 228.346, 95.660],
  ["M9", 228.346, 97.660],
  ["M9", 228.346, 99.660],
  ["M9", 228.346, 101.660],
  ["M9", 289.462, 35.660],
  ["M9", 289.462, 37.660],
  ["M9", 289.462, 39.660],
  ["M9", 289.462, 41.660],
  ["M9", 289.462, 43.660],
  ["M9", 289.462, 45.660],
  ["M9", 289.462, 47.660],
  ["M9", 289.462, 49.660],
  ["M9", 289.462, 51.660],
  ["M9", 283.906, 35.660],
  ["M9", 283.906, 37.660],
  ["M9", 283.906, 39.660],
  ["M9", 283.906, 41.660],
  ["M9", 283.906, 43.660],
  ["M9", 283.906, 45.660],
  ["M9", 283.906, 47.660],
  ["M9", 283.906, 49.660],
  ["M9", 283.906, 51.660],
  ["M9", 278.350, 35.660],
  ["M9", 278.350, 37.660],
  ["M9", 278.350, 39.660],
  ["M9", 278.350, 41.660],
  ["M9", 278.350, 43.660],
  ["M9", 278.350, 45.660],
  ["M9", 278.350, 47.660],
  ["M9", 278.350, 49.660],
  ["M9", 278.350, 51.660],
  ["M9", 289.462, 85.660],
  ["M9", 289.462, 87.660],
  ["M9", 289.462, 89.660],
  ["M9", 289.462, 91.660],
  ["M9", 289.462, 93.660],
  ["M9", 289.462, 95.660],
  ["M9", 289.462, 97.660],
  ["M9", 289.462, 99.660],
  ["M9", 289.462, 101.660],
  ["M9", 283.906, 85.660],
  ["M9", 283.906, 87.660],
  ["M9", 283.906, 89.660],
  ["M9", 283.906, 91.660],
  ["M9", 283.906, 93.660],
  ["M9", 283.906, 95.660],
  ["M9", 283.906, 97.660],
  ["M9", 283.906, 99.660],
  ["M9", 283.906, 101.660],
  ["M9", 278.350, 85.660],
  ["M9", 278.350, 87.660],
  ["M9", 278.350, 89.660],
  ["M9", 278.350, 91.660],
  ["M9", 278.350, 93.660],
  ["M9", 278.350, 95.660],
  ["M9", 278.350, 97.660],
  ["M9", 278.350, 99.660],
  ["M9", 278.350, 101.660],
  ["M9", 339.466, 35.660],
  ["M9", 339.466, 37.660],
  ["M9", 339.466, 39.660],
  ["M9", 339.466, 41.660],
  ["M9", 339.466, 43.660],
  ["M9", 339.466, 45.660],
  ["M9", 339.466, 47.660],
  ["M9", 339.466, 49.660],
  ["M9", 339.466, 51.660],
  ["M9", 333.910, 35.660],
  ["M9", 333.910, 37.660],
  ["M9", 333.910, 39.660],
  ["M9", 333.910, 41.660],
  ["M9", 333.910, 43.660],
  ["M9", 333.910, 45.660],
  ["M9", 333.910, 47.660],
  ["M9", 333.910, 49.660],
  ["M9", 333.910, 51.660],
  ["M9", 328.354, 35.660],
  ["M9", 328.354, 37.660],
  ["M9", 328.354, 39.660],
  ["M9", 328.354, 41.660],
  ["M9", 328.354, 43.660],
  ["M9", 328.354, 45.660],
  ["M9", 328.354, 47.660],
  ["M9", 328.354, 49.660],
  ["M9", 328.354, 51.660],
  ["M9", 339.466, 85.660],
  ["M9", 339.466, 87.660],
  ["M9", 339.466, 89.660],
  ["M9", 339.466, 91.660],
  ["M9", 339.466, 93.660],
  ["M9", 339.466, 95.660],
  ["M9", 339.466, 97.660],
  ["M9", 339.466, 99.660],
  ["M9", 339.466, 101.660],
  ["M9", 333.910, 85.660],
  ["M9", 333.910, 87.660],
  ["M9", 333.910, 89.660],
  ["M9", 333.910, 91.660],
  ["M9", 333.910, 93.660],
  ["M9", 333.910, 95.660],
  ["M9", 333.910, 97.660],
  ["M9", 333.910, 99.660],
  ["M9", 333.910, 101.660],
  ["M9", 328.354, 85.660],
  ["M9", 328.354, 87.660],
  ["M9", 328.354, 89.660],
  ["M9", 328.354, 91.660],
  ["M9", 328.354, 93.660],
  ["M9", 328.354, 95.660],
  ["M9", 328.354, 97.660],
  ["M9", 328.354, 99.660],
  ["M9", 328.354, 101.660],
  ["M9", 389.470, 35.660],
  ["M9", 389.470, 37.660],
  ["M9", 389.470, 39.660],
  ["M9", 389.470, 41.660],
  ["M9", 389.470, 43.660],
  ["M9", 389.470, 45.660],
  ["M9", 389.470, 47.660],
  ["M9", 389.470, 49.660],
  ["M9", 389.470, 51.660],
  ["M9", 383.914, 35.660],
  ["M9", 383.914, 37.660],
  ["M9", 383.914, 39.660],
  ["M9", 383.914, 41.660],
  ["M9", 383.914, 43.660],
  ["M9", 383.914, 45.660],
  ["M9", 383.914, 47.660],
  ["M9", 383.914, 49.660],
  ["M9", 383.914, 51.660],
  ["M9", 378.358, 35.660],
  ["M9", 378.358, 37.660],
  ["M9", 378.358, 39.660],
  ["M9", 378.358, 41.660],
  ["M9", 378.358, 43.660],
  ["M9", 378.358, 45.660],
  ["M9", 378.358, 47.660],
  ["M9", 378.358, 49.660],
  ["M9", 378.358, 51.660],
  ["M9", 389.470, 85.660],
  ["M9", 389.470, 87.660],
  ["M9", 389.470, 89.660],
  ["M9", 389.470, 91.660],
  ["M9", 389.470, 93.660],
  ["M9", 389.470, 95.660],
  ["M9", 389.470, 97.660],
  ["M9", 389.470, 99.660],
  ["M9", 389.470, 101.660],
  ["M9", 383.914, 85.660],
  ["M9", 383.914, 87.660],
  ["M9", 383.914, 89.660],
  ["M9", 383.914, 91.660],
  ["M9", 383.914, 93.660],
  ["M9", 383.914, 95.660],
  ["M9", 383.914, 97.660],
  ["M9", 383.914, 99.660],
  ["M9", 383.914, 101.660],
  ["M9", 378.358, 85.660],
  ["M9", 378.358, 87.660],
  ["M9", 378.358, 89.660],
  ["M9", 378.358, 91.660],
  ["M9", 378.358, 93.660],
  ["M9", 378.358, 95.660],
  ["M9", 378.358, 97.660],
  ["M9", 378.358, 99.660],
  ["M9", 378.358, 101.660],
  ["M9", 439.474, 35.660],
  ["M9", 439.474, 37.660],
  ["M9", 439.474, 39.660],
  ["M9", 439.474, 41.660],
  ["M9", 439.474, 43.660],
  ["M9", 439.474, 45.660],
  ["M9", 439.474, 47.660],
  ["M9", 439.474, 49.660],
  ["M9", 439.474, 51.660],
  ["M9", 433.918, 35.660],
  ["M9", 433.918, 37.660],
  ["M9", 433.918, 39.660],
  ["M9", 433.918, 41.660],
  ["M9", 433.918, 43.660],
  ["M9", 433.918, 45.660],
  ["M9", 433.918, 47.660],
  ["M9", 433.918, 49.660],
  ["M9", 433.918, 51.660],
  ["M9", 428.362, 35.660],
  ["M9", 428.362, 37.660],
  ["M9", 428.362, 39.660],
  ["M9", 428.362, 41.660],
  ["M9", 428.362, 43.660],
  ["M9", 428.362, 45.660],
  ["M9", 428.362, 47.660],
  ["M9", 428.362, 49.660],
  ["M9", 428.362, 51.660],
  ["M9", 439.474, 85.660],
  ["M9", 439.474, 87.660],
  ["M9", 439.474, 89.660],
  ["M9", 439.474, 91.660],
  ["M9", 439.474, 93.660],
  ["M9", 439.474, 95.660],
  ["M9", 439.474, 97.660],
  ["M9", 439.474, 99.660],
  ["M9", 439.474, 101.660],
  ["M9", 433.918, 85.660],
  ["M9", 433.918, 87.660],
  ["M9", 433.918, 89.660],
  ["M9", 433.918, 91.660],
  ["M9", 433.918, 93.660],
  ["M9", 433.918, 95.660],
  ["M9", 433.918, 97.660],
  ["M9", 433.918, 99.660],
  ["M9", 433.918, 101.660],
  ["M9", 428.362, 85.660],
  ["M9", 428.362, 87.660],
  ["M9", 428.362, 89.660],
  ["M9", 428.362, 91.660],
  ["M9", 428.362, 93.660],
  ["M9", 428.362, 95.660],
  ["M9", 428.362, 97.660],
  ["M9", 428.362, 99.660],
  ["M9", 428.362, 101.660]
]
sources.VSS = [
  ["M9", 14.440, 10.660],
  ["M9", 14.440, 12.660],
  ["M9", 14.440, 14.660],
  ["M9", 14.440, 16.660],
  ["M9", 14.440, 18.660],
  ["M9", 14.440, 20.660],
  ["M9", 14.440, 22.660],
  ["M9", 14.440, 24.660],
  ["M9", 14.440, 26.660],
  ["M9", 8.884, 10.660],
  ["M9", 8.884, 12.660],
  ["M9", 8.884, 14.660],
  ["M9", 8.884, 16.660],
  ["M9", 8.884, 18.660],
  ["M9", 8.884, 20.660],
  ["M9", 8.884, 22.660],
  ["M9", 8.884, 24.660],
  ["M9", 8.884, 26.660],
  ["M9", 14.440, 60.660],
  ["M9", 14.440, 62.660],
  ["M9", 14.440, 64.660],
  ["M9", 14.440, 66.660],
  ["M9", 14.440, 68.660],
  ["M9", 14.440, 70.660],
  ["M9", 14.440, 72.660],
  ["M9", 14.440, 74.660],
  ["M9", 14.440, 76.660],
  ["M9", 8.884, 60.660],
  ["M9", 8.884, 62.660],
  ["M9", 8.884, 64.660],
  ["M9", 8.884, 66.660],
  ["M9", 8.884, 68.660],
  ["M9", 8.884, 70.660],
  ["M9", 8.884, 72.660],
  ["M9", 8.884, 74.660],
  ["M9", 8.884, 76.660],
  ["M9", 64.444, 10.660],
  ["M9", 64.444, 12.660],
  ["M9", 64.444, 14.660],
  ["M9", 64.444, 16.660],
  ["M9", 64.444, 18.660],
  ["M9", 64.444, 20.660],
  ["M9", 64.444, 22.660],
  ["M9", 64.444, 24.660],
  ["M9", 64.444, 26.660],
  ["M9", 58.888, 10.660],
  ["M9", 58.888, 12.660],
  ["M9", 58.888, 14.660],
  ["M9", 58.888, 16.660],
  ["M9", 58.888, 18.660],
  ["M9", 58.888, 20.660],
  ["M9", 58.888, 22.660],
  ["M9", 58.888, 24.660],
  ["M9", 58.888, 26.660],
  ["M9", 53.332, 10.660],
  ["M9", 53.332, 12.660],
  ["M9", 53.332, 14.660],
  ["M9", 53.332, 16.660],
  ["M9", 53.332, 18.660],
  ["M9", 53.332, 20.660],
  ["M9", 53.332, 22.660],
  ["M9", 53.332, 24.660],
  ["M9", 53.332, 26.660],
  ["M9", 64.444, 60.660],
  ["M9", 64.444, 62.660],
  ["M9", 64.444, 64.660],
  ["M9", 64.444, 66.660],
  ["M9", 64.444, 68.660],
  ["M9", 64.444, 70.660],
  ["M9", 64.444, 72.660],
  ["M9", 64.444, 74.660],
  ["M9", 64.444, 76.660],
  ["M9", 58.888, 60.660],
  ["M9", 58.888, 62.660],
  ["M9", 58.888, 64.660],
  ["M9", 58.888, 66.660],
  ["M9", 58.888, 68.660],
  ["M9", 58.888, 70.660],
  ["M9", 58.888, 72.660],
  ["M9", 58.888, 74.660],
  ["M9", 58.888, 76.660],
  ["M9", 53.332, 60.660],
  ["M9", 53.332, 62.660],
  ["M9", 53.332, 64.660],
  ["M9", 53.332, 66.660],
  ["M9", 53.332, 68.660],
  ["M9", 53.332, 70.660],
  ["M9", 53.332, 72.660],
  ["M9", 53.332, 74.660],
  ["M9", 53.332, 76.660],
  ["M9", 114.448, 10.660],
  ["M9", 114.448, 12.660],
  ["M9", 114.448, 14.660],
  ["M9", 114.448, 16.660],
  ["M9", 114.448, 18.660],
  ["M9", 114.448, 20.660],
  ["M9", 114.448, 22.660],
  ["M9", 114.448, 24.660],
  ["M9", 114.448, 26.660],
  ["M9", 108.892, 10.660],
  ["M9", 108.892, 12.660],
  ["M9", 108.892, 14.660],
  ["M9", 108.892, 16.660],
  ["M9", 108.892, 18.660],
  ["M9", 108.892, 20.660],
  ["M9", 108.892, 22.660],
  ["M9", 108.892, 24.660],
  ["M9", 108.892, 26.660],
  ["M9", 103.336, 10.660],
  ["M9", 103.336, 12.660],
  ["M9", 103.336, 14.660],
  ["M9", 103.336, 16.660],
  ["M9", 103.336, 18.660],
  ["M9", 103.336, 20.660],
  ["M9", 103.336, 22.660],
  ["M9", 103.336, 24.660],
  ["M9", 103.336, 26.660],
  ["M9", 114.448, 60.660],
  ["M9", 114.448, 62.660],
  ["M9", 114.448, 64.660],
  ["M9", 114.448, 66.660],
  ["M9", 114.448, 68.660],
  ["M9", 114.448, 70.660],
  ["M9", 114.448, 72.660],
  ["M9", 114.448, 74.660],
  ["M9", 114.448, 76.660],
  ["M9", 108.892, 60.660],
  ["M9", 108.892, 62.660],
  ["M9", 108.892, 64.660],
  ["M9", 108.892, 66.660],
  ["M9", 108.892, 68.660],
  ["M9", 108.892, 70.660],
  ["M9", 108.892, 72.660],
  ["M9", 108.892, 74.660],
  ["M9", 108.892, 76.660],
  ["M9", 103.336, 60.660],
  ["M9", 103.336, 62.660],
  ["M9", 103.336, 64.660],
  ["M9", 103.336, 66.660],
  ["M9", 103.336, 68.660],
  ["M9", 103.336, 70.660],
  ["M9", 103.336, 72.660],
  ["M9", 103.336, 74.660],
  ["M9", 103.336, 76.660],
  ["M9", 164.452, 10.660],
  ["M9", 164.452, 12.660],
  ["M9", 164.452, 14.660],
  ["M9", 164.452, 16.660],
  ["M9", 164.452, 18.660],
  ["M9", 164.452, 20.660],
  ["M9", 164.452, 22.660],
  ["M9", 164.452, 24.660],
  ["M9", 164.452, 26.660],
  ["M9", 158.896, 10.660],
  ["M9", 158.896, 12.660],
  ["M9", 158.896, 14.660],
  ["M9", 158.896, 16.660],
  ["M9", 158.896, 18.660],
  ["M9", 158.896, 20.660],
  ["M9", 158.896, 22.660],
  ["M9", 158.896, 24.660],
  ["M9", 158.896, 26.660],
  ["M9", 153.340, 10.660],
  ["M9", 153.340, 12.660],
  ["M9", 153.340, 14.660],
  ["M9", 153.340, 16.660],
  ["M9", 153.340, 18.660],
  ["M9", 153.340, 20.660],
  ["M9", 153.340, 22.660],
  ["M9", 153.340, 24.660],
  ["M9", 153.340, 26.660],
  ["M9", 164.452, 60.660],
  ["M9", 164.452, 62.660],
  ["M9", 164.452, 64.660],
  ["M9", 164.452, 66.660],
  ["M9", 164.452, 68.660],
  ["M9", 164.452, 70.660],
  ["M9", 164.452, 72.660],
  ["M9", 164.452, 74.660],
  ["M9", 164.452, 76.660],
  ["M9", 158.896, 60.660],
  ["M9", 158.896, 62.660],
  ["M9", 158.896, 64.660],
  ["M9", 158.896, 66.660],
  ["M9", 158.896, 68.660],
  ["M9", 158.896, 70.660],
  ["M9", 158.896, 72.660],
  ["M9", 158.896, 74.660],
  ["M9", 158.896, 76.660],
  ["M9", 153.340, 60.660],
  ["M9", 153.340, 62.660],
  ["M9", 153.340, 64.660],
  ["M9", 153.340, 66.660],
  ["M9", 153.340, 68.660],
  ["M9", 153.340, 70.660],
  ["M9", 153.340, 72.660],
  ["M9", 153.340, 74.660],
  ["M9", 153.340, 76.660],
  ["M9", 214.456, 10.660],
  ["M9", 214.456, 12.660],
  ["M9", 214.456, 14.660],
  ["M9", 214.456, 16.660],
  ["M9", 214.456, 18.660],
  ["M9", 214.456, 20.660],
  ["M9", 214.456, 22.660],
  ["M9", 214.456, 24.660],
  ["M9", 214.456, 26.660],
  ["M9", 208.900, 10.660],
  ["M9", 208.900, 12.660],
  ["M9", 208.900, 14.660],
  ["M9", 208.900, 16.660],
  ["M9", 208.900, 18.660],
  ["M9", 208.900, 20.660],
  ["M9", 208.900, 22.660],
  ["M9", 208.900, 24.660],
  ["M9", 208.900, 26.660],
  ["M9", 203.344, 10.660],
  ["M9", 203.344, 12.660],
  ["M9", 203.344, 14.660],
  ["M9", 203.344, 16.660],
  ["M9", 203.344, 18.660],
  ["M9", 203.344, 20.660],
  ["M9", 203.344, 22.660],
  ["M9", 203.344, 24.660],
  ["M9", 203.344, 26.660],
  ["M9", 214.456, 60.660],
  ["M9", 214.456, 62.660],
  ["M9", 214.456, 64.660],
  ["M9", 214.456, 66.660],
  ["M9", 214.456, 68.660],
  ["M9", 214.456, 70.660],
  ["M9", 214.456, 72.660],
  ["M9", 214.456, 74.660],
  ["M9", 214.456, 76.660],
  ["M9", 208.900, 60.660],
  ["M9", 208.900, 62.660],
  ["M9", 208.900, 64.660],
  ["M9", 208.900, 66.660],
  ["M9", 208.900, 68.660],
  ["M9", 208.900, 70.660],
  ["M9", 208.900, 72.660],
  ["M9", 208.900, 74.660],
  ["M9", 208.900, 76.660],
  ["M9", 203.344, 60.660],
  ["M9", 203.344, 62.660],
  ["M9", 203.344, 64.660],
  ["M9", 203.344, 66.660],
  ["M9", 203.344, 68.660],
  ["M9", 203.344, 70.660],
  ["M9", 203.344, 72.660],
  ["M9", 203.344, 74.660],
  ["M9", 203.344, 76.660],
  ["M9", 264.460, 10.660],
  ["M9", 264.460, 12.660],
  ["M9", 264.460, 14.660],
  ["M9", 264.460, 16.660],
  ["M9", 264.460, 18.660],
  ["M9", 264.460, 20.660],
  ["M9", 264.460, 22.660],
  ["M9", 264.460, 24.660],
  ["M9", 264.460, 26.660],
  ["M9", 258.904, 10.660],
  ["M9", 258.904, 12.660],
  ["M9", 258.904, 14.660],
  ["M9", 258.904, 16.660],
  ["M9", 258.904, 18.660],
  ["M9", 258.904, 20.660],
  ["M9", 258.904, 22.660],
  ["M9", 258.904, 24.660],
  ["M9", 258.904, 26.660],
  ["M9", 253.348, 10.660],
  ["M9", 253.348, 12.660],
  ["M9", 253.348, 14.660],
  ["M9", 253.348, 16.660],
  ["M9", 253.348, 18.660],
  ["M9", 253.348, 20.660],
  ["M9", 253.348, 22.660],
  ["M9", 253.348, 24.660],
  ["M9", 253.348, 26.660],
  ["M9", 264.460, 60.660],
  ["M9", 264.460, 62.660],
  ["M9", 264.460, 64.660],
  ["M9", 264.460, 66.660],
  ["M9", 264.460, 68.660],
  ["M9", 264.460, 70.660],
  ["M9", 264.460, 72.660],
  ["M9", 264.460, 74.660],
  ["M9", 264.460, 76.660],
  ["M9", 258.904, 60.660],
  ["M9", 258.904, 62.660],
  ["M9", 258.904, 64.660],
  ["M9", 258.904, 66.660],
  ["M9", 258.904, 68.660],
  ["M9", 258.904, 70.660],
  ["M9", 258.904, 72.660],
  ["M9", 258.904, 74.660],
  ["M9", 258.904, 76.660],
  ["M9", 253.348, 60.660],
  ["M9", 253.348, 62.660],
  ["M9", 253.348, 64.660],
  ["M9", 253.348, 66.660],
  ["M9", 253.348, 68.660],
  ["M9", 253.348, 70.660],
  ["M9", 253.348, 72.660],
  ["M9", 253.348, 74.660],
  ["M9", 253.348, 76.660],
  ["M9", 314.464, 10.660],
  ["M9", 314.464, 12.660],
  ["M9", 314.464, 14.660],
  ["M9", 314.464, 16.660],
  ["M9", 314.464, 18.660],
  ["M9", 314.464, 20.660],
  ["M9", 314.464, 22.660],
  ["M9", 314.464, 24.660],
  ["M9", 314.464, 26.660],
  ["M9", 308.908, 10.660],
  ["M9", 308.908, 12.660],
  ["M9", 308.908, 14.660],
  ["M9", 308.908, 16.660],
  ["M9", 308.908, 18.660],
  ["M9", 308.908, 20.660],
  ["M9", 308.908, 22.660],
  ["M9", 308.908, 24.660],
  ["M9", 308.908, 26.660],
  ["M9", 303.352, 10.660],
  ["M9", 303.352, 12.660],
  ["M9", 303.352, 14.660],
  ["M9", 303.352, 16.660],
  ["M9", 303.352, 18.660],
  ["M9", 303.352, 20.660],
  ["M9", 303.352, 22.660],
  ["M9", 303.352, 24.660],
  ["M9", 303.352, 26.660],
  ["M9", 314.464, 60.660],
  ["M9", 314.464, 62.660],
  ["M9", 314.464, 64.660],
  ["M9", 314.464, 66.660],
  ["M9", 314.464, 68.660],
  ["M9", 314.464, 70.660],
  ["M9", 314.464, 72.660],
  ["M9", 314.464, 74.660],
  ["M9", 314.464, 76.660],
  ["M9", 308.908, 60.660],
  ["M9", 308.908, 62.660],
  ["M9", 308.908, 64.660],
  ["M9", 308.908, 66.660],
  ["M9", 308.908, 68.660],
  ["M9", 308.908, 70.660],
  ["M9", 308.908, 72.660],
  ["M9", 308.908, 74.660],
  ["M9", 308.908, 76.660],
  ["M9", 303.352, 60.660],
  ["M9", 303.352, 62.660],
  ["M9", 303.352, 64.660],
  ["M9", 303.352, 66.660],
  ["M9", 303.352, 68.660],
  ["M9", 303.352, 70.660],
  ["M9", 303.352, 72.660],
  ["M9", 303.352, 74.660],
  ["M9", 303.352, 76.660],
  ["M9", 364.468, 10.660],
  ["M9", 364.468, 12.660],
  ["M9", 364.468, 14.660],
  ["M9", 364.468, 16.660],
  ["M9", 364.468, 18.660],
  ["M9", 364.468, 20.660],
  ["M9", 364.468, 22.660],
  ["M9", 364.468, 24.660],
  ["M9", 364.468, 26.660],
  ["M9", 358.912, 10.660],
  ["M9", 358.912, 12.660],
  ["M9", 358.912, 14.660],
  ["M9", 358.912, 16.660],
  ["M9", 358.912, 18.660],
  ["M9", 358.912, 20.660],
  ["M9", 358.912, 22.660],
  ["M9", 358.912, 24.660],
  ["M9", 358.912, 26.660],
  ["M9", 353.356, 10.660],
  ["M9", 353.356, 12.660],
  ["M9", 353.356, 14.660],
  ["M9", 353.356, 16.660],
  ["M9", 353.356, 18.660],
  ["M9", 353.356, 20.660],
  ["M9", 353.356, 22.660],
  ["M9", 353.356, 24.660],
  ["M9", 353.356, 26.660],
  ["M9", 364.468, 60.660],
  ["M9", 364.468, 62.660],
  ["M9", 364.468, 64.660],
  ["M9", 364.468, 66.660],
  ["M9", 364.468, 68.660],
  ["M9", 364.468, 70.660],
  ["M9", 364.468, 72.660],
  ["M9", 364.468, 74.660],
  ["M9", 364.468, 76.660],
  ["M9", 358.912, 60.660],
  ["M9", 358.912, 62.660],
  ["M9", 358.912, 64.660],
  ["M9", 358.912, 66.660],
  ["M9", 358.912, 68.660],
  ["M9", 358.912, 70.660],
  ["M9", 358.912, 72.660],
  ["M9", 358.912, 74.660],
  ["M9", 358.912, 76.660],
  ["M9", 353.356, 60.660],
  ["M9", 353.356, 62.660],
  ["M9", 353.356, 64.660],
  ["M9", 353.356, 66.660],
  ["M9", 353.356, 68.660],
  ["M9", 353.356, 70.660],
  ["M9", 353.356, 72.660],
  ["M9", 353.356, 74.660],
  ["M9", 353.356, 76.660],
  ["M9", 414.472, 10.660],
  ["M9", 414.472, 12.660],
  ["M9", 414.472, 14.660],
  ["M9", 414.472, 16.660],
  ["M9", 414.472, 18.660],
  ["M9", 414.472, 20.660],
  ["M9", 414.472, 22.660],
  ["M9", 414.472, 24.660],
  ["M9", 414.472, 26.660],
  ["M9", 408.916, 10.660],
  ["M9", 408.916, 12.660],
  ["M9", 408.916, 14.660],
  ["M9", 408.916, 16.660],
  ["M9", 408.916, 18.660],
  ["M9", 408.916, 20.660],
  ["M9", 408.916, 22.660],
  ["M9", 408.916, 24.660],
  ["M9", 408.916, 26.660],
  ["M9", 403.360, 10.660],
  ["M9", 403.360, 12.660],
  ["M9", 403.360, 14.660],
  ["M9", 403.360, 16.660],
  ["M9", 403.360, 18.660],
  ["M9", 403.360, 20.660],
  ["M9", 403.360, 22.660],
  ["M9", 403.360, 24.660],
  ["M9", 403.360, 26.660],
  ["M9", 414.472, 60.660],
  ["M9", 414.472, 62.660],
  ["M9", 414.472, 64.660],
  ["M9", 414.472, 66.660],
  ["M9", 414.472, 68.660],
  ["M9", 414.472, 70.660],
  ["M9", 414.472, 72.660],
  ["M9", 414.472, 74.660],
  ["M9", 414.472, 76.660],
  ["M9", 408.916, 60.660],
  ["M9", 408.916, 62.660],
  ["M9", 408.916, 64.660],
  ["M9", 408.916, 66.660],
  ["M9", 408.916, 68.660],
  ["M9", 408.916, 70.660],
  ["M9", 408.916, 72.660],
  ["M9", 408.916, 74.660],
  ["M9", 408.916, 76.660],
  ["M9", 403.360, 60.660],
  ["M9", 403.360, 62.660],
  ["M9", 403.360, 64.660],
  ["M9", 403.360, 66.660],
  ["M9", 403.360, 68.660],
  ["M9", 403.360, 70.660],
  ["M9", 403.360, 72.660],
  ["M9", 403.360, 74.660],
  ["M9", 403.360, 76.660]
]
