# Feed points on the M9 straps under each bump pad, written by signoff/power_sources.py
# from the grid script's bumps and the power grid of the layout
[power]
sources.VDD = [
  ["M9", 33.764, 35.660],
  ["M9", 33.764, 37.660],
  ["M9", 33.764, 39.660],
  ["M9", 33.764, 41.660],
  ["M9", 33.764, 43.660],
  ["M9", 33.764, 45.660],
  ["M9", 33.764, 47.660],
  ["M9", 33.764, 49.660],
  ["M9", 33.764, 51.660],
  ["M9", 33.764, 85.660],
  ["M9", 33.764, 87.660],
  ["M9", 33.764, 89.660],
  ["M9", 33.764, 91.660],
  ["M9", 33.764, 93.660],
  ["M9", 33.764, 95.660],
  ["M9", 33.764, 97.660],
  ["M9", 33.764, 99.660],
  ["M9", 33.764, 101.660],
  ["M9", 83.764, 35.660],
  ["M9", 83.764, 37.660],
  ["M9", 83.764, 39.660],
  ["M9", 83.764, 41.660],
  ["M9", 83.764, 43.660],
  ["M9", 83.764, 45.660],
  ["M9", 83.764, 47.660],
  ["M9", 83.764, 49.660],
  ["M9", 83.764, 51.660],
  ["M9", 83.764, 85.660],
  ["M9", 83.764, 87.660],
  ["M9", 83.764, 89.660],
  ["M9", 83.764, 91.660],
  ["M9", 83.764, 93.660],
  ["M9", 83.764, 95.660],
  ["M9", 83.764, 97.660],
  ["M9", 83.764, 99.660],
  ["M9", 83.764, 101.660],
  ["M9", 133.764, 35.660],
  ["M9", 133.764, 37.660],
  ["M9", 133.764, 39.660],
  ["M9", 133.764, 41.660],
  ["M9", 133.764, 43.660],
  ["M9", 133.764, 45.660],
  ["M9", 133.764, 47.660],
  ["M9", 133.764, 49.660],
  ["M9", 133.764, 51.660],
  ["M9", 133.764, 85.660],
  ["M9", 133.764, 87.660],
  ["M9", 133.764, 89.660],
  ["M9", 133.764, 91.660],
  ["M9", 133.764, 93.660],
  ["M9", 133.764, 95.660],
  ["M9", 133.764, 97.660],
  ["M9", 133.764, 99.660],
  ["M9", 133.764, 101.660],
  ["M9", 183.764, 35.660],
  ["M9", 183.764, 37.660],
  ["M9", 183.764, 39.660],
  ["M9", 183.764, 41.660],
  ["M9", 183.764, 43.660],
  ["M9", 183.764, 45.660],
  ["M9", 183.764, 47.660],
  ["M9", 183.764, 49.660],
  ["M9", 183.764, 51.660],
  ["M9", 183.764, 85.660],
  ["M9", 183.764, 87.660],
  ["M9", 183.764, 89.660],
  ["M9", 183.764, 91.660],
  ["M9", 183.764, 93.660],
  ["M9", 183.764, 95.660],
  ["M9", 183.764, 97.660],
  ["M9", 183.764, 99.660],
  ["M9", 183.764, 101.660],
  ["M9", 233.764, 35.660],
  ["M9", 233.764, 37.660],
  ["M9", 233.764, 39.660],
  ["M9", 233.764, 41.660],
  ["M9", 233.764, 43.660],
  ["M9", 233.764, 45.660],
  ["M9", 233.764, 47.660],
  ["M9", 233.764, 49.660],
  ["M9", 233.764, 51.660],
  ["M9", 233.764, 85.660],
  ["M9", 233.764, 87.660],
  ["M9", 233.764, 89.660],
  ["M9", 233.764, 91.660],
  ["M9", 233.764, 93.660],
  ["M9", 233.764, 95.660],
  ["M9", 233.764, 97.660],
  ["M9", 233.764, 99.660],
  ["M9", 233.764, 101.660],
  ["M9", 283.764, 35.660],
  ["M9", 283.764, 37.660],
  ["M9", 283.764, 39.660],
  ["M9", 283.764, 41.660],
  ["M9", 283.764, 43.660],
  ["M9", 283.764, 45.660],
  ["M9", 283.764, 47.660],
  ["M9", 283.764, 49.660],
  ["M9", 283.764, 51.660],
  ["M9", 283.764, 85.660],
  ["M9", 283.764, 87.660],
  ["M9", 283.764, 89.660],
  ["M9", 283.764, 91.660],
  ["M9", 283.764, 93.660],
  ["M9", 283.764, 95.660],
  ["M9", 283.764, 97.660],
  ["M9", 283.764, 99.660],
  ["M9", 283.764, 101.660],
  ["M9", 333.764, 35.660],
  ["M9", 333.764, 37.660],
  ["M9", 333.764, 39.660],
  ["M9", 333.764, 41.660],
  ["M9", 333.764, 43.660],
  ["M9", 333.764, 45.660],
  ["M9", 333.764, 47.660],
  ["M9", 333.764, 49.660],
  ["M9", 333.764, 51.660],
  ["M9", 333.764, 85.660],
  ["M9", 333.764, 87.660],
  ["M9", 333.764, 89.660],
  ["M9", 333.764, 91.660],
  ["M9", 333.764, 93.660],
  ["M9", 333.764, 95.660],
  ["M9", 333.764, 97.660],
  ["M9", 333.764, 99.660],
  ["M9", 333.764, 101.660],
  ["M9", 383.764, 35.660],
  ["M9", 383.764, 37.660],
  ["M9", 383.764, 39.660],
  ["M9", 383.764, 41.660],
  ["M9", 383.764, 43.660],
  ["M9", 383.764, 45.660],
  ["M9", 383.764, 47.660],
  ["M9", 383.764, 49.660],
  ["M9", 383.764, 51.660],
  ["M9", 383.764, 85.660],
  ["M9", 383.764, 87.660],
  ["M9", 383.764, 89.660],
  ["M9", 383.764, 91.660],
  ["M9", 383.764, 93.660],
  ["M9", 383.764, 95.660],
  ["M9", 383.764, 97.660],
  ["M9", 383.764, 99.660],
  ["M9", 383.764, 101.660],
  ["M9", 433.764, 35.660],
  ["M9", 433.764, 37.660],
  ["M9", 433.764, 39.660],
  ["M9", 433.764, 41.660],
  ["M9", 433.764, 43.660],
  ["M9", 433.764, 45.660],
  ["M9", 433.764, 47.660],
  ["M9", 433.764, 49.660],
  ["M9", 433.764, 51.660],
  ["M9", 433.764, 85.660],
  ["M9", 433.764, 87.660],
  ["M9", 433.764, 89.660],
  ["M9", 433.764, 91.660],
  ["M9", 433.764, 93.660],
  ["M9", 433.764, 95.660],
  ["M9", 433.764, 97.660],
  ["M9", 433.764, 99.660],
  ["M9", 433.764, 101.660]
]
sources.VSS = [
  ["M9", 8.764, 10.660],
  ["M9", 8.764, 12.660],
  ["M9", 8.764, 14.660],
  ["M9", 8.764, 16.660],
  ["M9", 8.764, 18.660],
  ["M9", 8.764, 20.660],
  ["M9", 8.764, 22.660],
  ["M9", 8.764, 24.660],
  ["M9", 8.764, 26.660],
  ["M9", 8.764, 60.660],
  ["M9", 8.764, 62.660],
  ["M9", 8.764, 64.660],
  ["M9", 8.764, 66.660],
  ["M9", 8.764, 68.660],
  ["M9", 8.764, 70.660],
  ["M9", 8.764, 72.660],
  ["M9", 8.764, 74.660],
  ["M9", 8.764, 76.660],
  ["M9", 58.764, 10.660],
  ["M9", 58.764, 12.660],
  ["M9", 58.764, 14.660],
  ["M9", 58.764, 16.660],
  ["M9", 58.764, 18.660],
  ["M9", 58.764, 20.660],
  ["M9", 58.764, 22.660],
  ["M9", 58.764, 24.660],
  ["M9", 58.764, 26.660],
  ["M9", 58.764, 60.660],
  ["M9", 58.764, 62.660],
  ["M9", 58.764, 64.660],
  ["M9", 58.764, 66.660],
  ["M9", 58.764, 68.660],
  ["M9", 58.764, 70.660],
  ["M9", 58.764, 72.660],
  ["M9", 58.764, 74.660],
  ["M9", 58.764, 76.660],
  ["M9", 108.764, 10.660],
  ["M9", 108.764, 12.660],
  ["M9", 108.764, 14.660],
  ["M9", 108.764, 16.660],
  ["M9", 108.764, 18.660],
  ["M9", 108.764, 20.660],
  ["M9", 108.764, 22.660],
  ["M9", 108.764, 24.660],
  ["M9", 108.764, 26.660],
  ["M9", 108.764, 60.660],
  ["M9", 108.764, 62.660],
  ["M9", 108.764, 64.660],
  ["M9", 108.764, 66.660],
  ["M9", 108.764, 68.660],
  ["M9", 108.764, 70.660],
  ["M9", 108.764, 72.660],
  ["M9", 108.764, 74.660],
  ["M9", 108.764, 76.660],
  ["M9", 158.764, 10.660],
  ["M9", 158.764, 12.660],
  ["M9", 158.764, 14.660],
  ["M9", 158.764, 16.660],
  ["M9", 158.764, 18.660],
  ["M9", 158.764, 20.660],
  ["M9", 158.764, 22.660],
  ["M9", 158.764, 24.660],
  ["M9", 158.764, 26.660],
  ["M9", 158.764, 60.660],
  ["M9", 158.764, 62.660],
  ["M9", 158.764, 64.660],
  ["M9", 158.764, 66.660],
  ["M9", 158.764, 68.660],
  ["M9", 158.764, 70.660],
  ["M9", 158.764, 72.660],
  ["M9", 158.764, 74.660],
  ["M9", 158.764, 76.660],
  ["M9", 208.764, 10.660],
  ["M9", 208.764, 12.660],
  ["M9", 208.764, 14.660],
  ["M9", 208.764, 16.660],
  ["M9", 208.764, 18.660],
  ["M9", 208.764, 20.660],
  ["M9", 208.764, 22.660],
  ["M9", 208.764, 24.660],
  ["M9", 208.764, 26.660],
  ["M9", 208.764, 60.660],
  ["M9", 208.764, 62.660],
  ["M9", 208.764, 64.660],
  ["M9", 208.764, 66.660],
  ["M9", 208.764, 68.660],
  ["M9", 208.764, 70.660],
  ["M9", 208.764, 72.660],
  ["M9", 208.764, 74.660],
  ["M9", 208.764, 76.660],
  ["M9", 258.764, 10.660],
  ["M9", 258.764, 12.660],
  ["M9", 258.764, 14.660],
  ["M9", 258.764, 16.660],
  ["M9", 258.764, 18.660],
  ["M9", 258.764, 20.660],
  ["M9", 258.764, 22.660],
  ["M9", 258.764, 24.660],
  ["M9", 258.764, 26.660],
  ["M9", 258.764, 60.660],
  ["M9", 258.764, 62.660],
  ["M9", 258.764, 64.660],
  ["M9", 258.764, 66.660],
  ["M9", 258.764, 68.660],
  ["M9", 258.764, 70.660],
  ["M9", 258.764, 72.660],
  ["M9", 258.764, 74.660],
  ["M9", 258.764, 76.660],
  ["M9", 308.764, 10.660],
  ["M9", 308.764, 12.660],
  ["M9", 308.764, 14.660],
  ["M9", 308.764, 16.660],
  ["M9", 308.764, 18.660],
  ["M9", 308.764, 20.660],
  ["M9", 308.764, 22.660],
  ["M9", 308.764, 24.660],
  ["M9", 308.764, 26.660],
  ["M9", 308.764, 60.660],
  ["M9", 308.764, 62.660],
  ["M9", 308.764, 64.660],
  ["M9", 308.764, 66.660],
  ["M9", 308.764, 68.660],
  ["M9", 308.764, 70.660],
  ["M9", 308.764, 72.660],
  ["M9", 308.764, 74.660],
  ["M9", 308.764, 76.660],
  ["M9", 358.764, 10.660],
  ["M9", 358.764, 12.660],
  ["M9", 358.764, 14.660],
  ["M9", 358.764, 16.660],
  ["M9", 358.764, 18.660],
  ["M9", 358.764, 20.660],
  ["M9", 358.764, 22.660],
  ["M9", 358.764, 24.660],
  ["M9", 358.764, 26.660],
  ["M9", 358.764, 60.660],
  ["M9", 358.764, 62.660],
  ["M9", 358.764, 64.660],
  ["M9", 358.764, 66.660],
  ["M9", 358.764, 68.660],
  ["M9", 358.764, 70.660],
  ["M9", 358.764, 72.660],
  ["M9", 358.764, 74.660],
  ["M9", 358.764, 76.660],
  ["M9", 408.764, 10.660],
  ["M9", 408.764, 12.660],
  ["M9", 408.764, 14.660],
  ["M9", 408.764, 16.660],
  ["M9", 408.764, 18.660],
  ["M9", 408.764, 20.660],
  ["M9", 408.764, 22.660],
  ["M9", 408.764, 24.660],
  ["M9", 408.764, 26.660],
  ["M9", 408.764, 60.660],
  ["M9", 408.764, 62.660],
  ["M9", 408.764, 64.660],
  ["M9", 408.764, 66.660],
  ["M9", 408.764, 68.660],
  ["M9", 408.764, 70.660],
  ["M9", 408.764, 72.660],
  ["M9", 408.764, 74.660],
  ["M9", 408.764, 76.660]
]
