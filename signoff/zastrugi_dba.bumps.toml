# Feed points on the M9 straps under each bump pad, written by signoff/power_sources.py
# from the grid script's bumps and the power grid of the layout
[power]
sources.VDD = [
  ["M9", 29.210, 73.160],
  ["M9", 29.210, 75.160],
  ["M9", 29.210, 77.160],
  ["M9", 29.210, 79.160],
  ["M9", 29.210, 81.160],
  ["M9", 29.210, 83.160],
  ["M9", 29.210, 85.160],
  ["M9", 29.210, 87.160],
  ["M9", 29.210, 89.160],
  ["M9", 23.654, 73.160],
  ["M9", 23.654, 75.160],
  ["M9", 23.654, 77.160],
  ["M9", 23.654, 79.160],
  ["M9", 23.654, 81.160],
  ["M9", 23.654, 83.160],
  ["M9", 23.654, 85.160],
  ["M9", 23.654, 87.160],
  ["M9", 23.654, 89.160],
  ["M9", 18.098, 73.160],
  ["M9", 18.098, 75.160],
  ["M9", 18.098, 77.160],
  ["M9", 18.098, 79.160],
  ["M9", 18.098, 81.160],
  ["M9", 18.098, 83.160],
  ["M9", 18.098, 85.160],
  ["M9", 18.098, 87.160],
  ["M9", 18.098, 89.160],
  ["M9", 79.214, 23.160],
  ["M9", 79.214, 25.160],
  ["M9", 79.214, 27.160],
  ["M9", 79.214, 29.160],
  ["M9", 79.214, 31.160],
  ["M9", 79.214, 33.160],
  ["M9", 79.214, 35.160],
  ["M9", 79.214, 37.160],
  ["M9", 79.214, 39.160],
  ["M9", 73.658, 23.160],
  ["M9", 73.658, 25.160],
  ["M9", 73.658, 27.160],
  ["M9", 73.658, 29.160],
  ["M9", 73.658, 31.160],
  ["M9", 73.658, 33.160],
  ["M9", 73.658, 35.160],
  ["M9", 73.658, 37.160],
  ["M9", 73.658, 39.160],
  ["M9", 68.102, 23.160],
  ["M9", 68.102, 25.160],
  ["M9", 68.102, 27.160],
  ["M9", 68.102, 29.160],
  ["M9", 68.102, 31.160],
  ["M9", 68.102, 33.160],
  ["M9", 68.102, 35.160],
  ["M9", 68.102, 37.160],
  ["M9", 68.102, 39.160],
  ["M9", 129.218, 73.160],
  ["M9", 129.218, 75.160],
  ["M9", 129.218, 77.160],
  ["M9", 129.218, 79.160],
  ["M9", 129.218, 81.160],
  ["M9", 129.218, 83.160],
  ["M9", 129.218, 85.160],
  ["M9", 129.218, 87.160],
  ["M9", 129.218, 89.160],
  ["M9", 123.662, 73.160],
  ["M9", 123.662, 75.160],
  ["M9", 123.662, 77.160],
  ["M9", 123.662, 79.160],
  ["M9", 123.662, 81.160],
  ["M9", 123.662, 83.160],
  ["M9", 123.662, 85.160],
  ["M9", 123.662, 87.160],
  ["M9", 123.662, 89.160],
  ["M9", 118.106, 73.160],
  ["M9", 118.106, 75.160],
  ["M9", 118.106, 77.160],
  ["M9", 118.106, 79.160],
  ["M9", 118.106, 81.160],
  ["M9", 118.106, 83.160],
  ["M9", 118.106, 85.160],
  ["M9", 118.106, 87.160],
  ["M9", 118.106, 89.160],
  ["M9", 179.222, 23.160],
  ["M9", 179.222, 25.160],
  ["M9", 179.222, 27.160],
  ["M9", 179.222, 29.160],
  ["M9", 179.222, 31.160],
  ["M9", 179.222, 33.160],
  ["M9", 179.222, 35.160],
  ["M9", 179.222, 37.160],
  ["M9", 179.222, 39.160],
  ["M9", 173.666, 23.160],
  ["M9", 173.666, 25.160],
  ["M9", 173.666, 27.160],
  ["M9", 173.666, 29.160],
  ["M9", 173.666, 31.160],
  ["M9", 173.666, 33.160],
  ["M9", 173.666, 35.160],
  ["M9", 173.666, 37.160],
  ["M9", 173.666, 39.160],
  ["M9", 168.110, 23.160],
  ["M9", 168.110, 25.160],
  ["M9", 168.110, 27.160],
  ["M9", 168.110, 29.160],
  ["M9", 168.110, 31.160],
  ["M9", 168.110, 33.160],
  ["M9", 168.110, 35.160],
  ["M9", 168.110, 37.160],
  ["M9", 168.110, 39.160],
  ["M9", 229.226, 73.160],
  ["M9", 229.226, 75.160],
  ["M9", 229.226, 77.160],
  ["M9", 229.226, 79.160],
  ["M9", 229.226, 81.160],
  ["M9", 229.226, 83.160],
  ["M9", 229.226, 85.160],
  ["M9", 229.226, 87.160],
  ["M9", 229.226, 89.160],
  ["M9", 223.670, 73.160],
  ["M9", 223.670, 75.160],
  ["M9", 223.670, 77.160],
  ["M9", 223.670, 79.160],
  ["M9", 223.670, 81.160],
  ["M9", 223.670, 83.160],
  ["M9", 223.670, 85.160],
  ["M9", 223.670, 87.160],
  ["M9", 223.670, 89.160],
  ["M9", 218.114, 73.160],
  ["M9", 218.114, 75.160],
  ["M9", 218.114, 77.160],
  ["M9", 218.114, 79.160],
  ["M9", 218.114, 81.160],
  ["M9", 218.114, 83.160],
  ["M9", 218.114, 85.160],
  ["M9", 218.114, 87.160],
  ["M9", 218.114, 89.160],
  ["M9", 279.230, 23.160],
  ["M9", 279.230, 25.160],
  ["M9", 279.230, 27.160],
  ["M9", 279.230, 29.160],
  ["M9", 279.230, 31.160],
  ["M9", 279.230, 33.160],
  ["M9", 279.230, 35.160],
  ["M9", 279.230, 37.160],
  ["M9", 279.230, 39.160],
  ["M9", 273.674, 23.160],
  ["M9", 273.674, 25.160],
  ["M9", 273.674, 27.160],
  ["M9", 273.674, 29.160],
  ["M9", 273.674, 31.160],
  ["M9", 273.674, 33.160],
  ["M9", 273.674, 35.160],
  ["M9", 273.674, 37.160],
  ["M9", 273.674, 39.160],
  ["M9", 268.118, 23.160],
  ["M9", 268.118, 25.160],
  ["M9", 268.118, 27.160],
  ["M9", 268.118, 29.160],
  ["M9", 268.118, 31.160],
  ["M9", 268.118, 33.160],
  ["M9", 268.118, 35.160],
  ["M9", 268.118, 37.160],
  ["M9", 268.118, 39.160],
  ["M9", 329.234, 73.160],
  ["M9", 329.234, 75.160],
  ["M9", 329.234, 77.160],
  ["M9", 329.234, 79.160],
  ["M9", 329.234, 81.160],
  ["M9", 329.234, 83.160],
  ["M9", 329.234, 85.160],
  ["M9", 329.234, 87.160],
  ["M9", 329.234, 89.160],
  ["M9", 323.678, 73.160],
  ["M9", 323.678, 75.160],
  ["M9", 323.678, 77.160],
  ["M9", 323.678, 79.160],
  ["M9", 323.678, 81.160],
  ["M9", 323.678, 83.160],
  ["M9", 323.678, 85.160],
  ["M9", 323.678, 87.160],
  ["M9", 323.678, 89.160],
  ["M9", 318.122, 73.160],
  ["M9", 318.122, 75.160],
  ["M9", 318.122, 77.160],
  ["M9", 318.122, 79.160],
  ["M9", 318.122, 81.160],
  ["M9", 318.122, 83.160],
  ["M9", 318.122, 85.160],
  ["M9", 318.122, 87.160],
  ["M9", 318.122, 89.160],
  ["M9", 379.238, 23.160],
  ["M9", 379.238, 25.160],
  ["M9", 379.238, 27.160],
  ["M9", 379.238, 29.160],
  ["M9", 379.238, 31.160],
  ["M9", 379.238, 33.160],
  ["M9", 379.238, 35.160],
  ["M9", 379.238, 37.160],
  ["M9", 379.238, 39.160],
  ["M9", 373.682, 23.160],
  ["M9", 373.682, 25.160],
  ["M9", 373.682, 27.160],
  ["M9", 373.682, 29.160],
  ["M9", 373.682, 31.160],
  ["M9", 373.682, 33.160],
  ["M9", 373.682, 35.160],
  ["M9", 373.682, 37.160],
  ["M9", 373.682, 39.160],
  ["M9", 368.126, 23.160],
  ["M9", 368.126, 25.160],
  ["M9", 368.126, 27.160],
  ["M9", 368.126, 29.160],
  ["M9", 368.126, 31.160],
  ["M9", 368.126, 33.160],
  ["M9", 368.126, 35.160],
  ["M9", 368.126, 37.160],
  ["M9", 368.126, 39.160],
  ["M9", 429.242, 73.160],
  ["M9", 429.242, 75.160],
  ["M9", 429.242, 77.160],
  ["M9", 429.242, 79.160],
  ["M9", 429.242, 81.160],
  ["M9", 429.242, 83.160],
  ["M9", 429.242, 85.160],
  ["M9", 429.242, 87.160],
  ["M9", 429.242, 89.160],
  ["M9", 423.686, 73.160],
  ["M9", 423.686, 75.160],
  ["M9", 423.686, 77.160],
  ["M9", 423.686, 79.160],
  ["M9", 423.686, 81.160],
  ["M9", 423.686, 83.160],
  ["M9", 423.686, 85.160],
  ["M9", 423.686, 87.160],
  ["M9", 423.686, 89.160],
  ["M9", 418.130, 73.160],
  ["M9", 418.130, 75.160],
  ["M9", 418.130, 77.160],
  ["M9", 418.130, 79.160],
  ["M9", 418.130, 81.160],
  ["M9", 418.130, 83.160],
  ["M9", 418.130, 85.160],
  ["M9", 418.130, 87.160],
  ["M9", 418.130, 89.160]
]
sources.VSS = [
  ["M9", 26.432, 23.160],
  ["M9", 26.432, 25.160],
  ["M9", 26.432, 27.160],
  ["M9", 26.432, 29.160],
  ["M9", 26.432, 31.160],
  ["M9", 26.432, 33.160],
  ["M9", 26.432, 35.160],
  ["M9", 26.432, 37.160],
  ["M9", 26.432, 39.160],
  ["M9", 20.876, 23.160],
  ["M9", 20.876, 25.160],
  ["M9", 20.876, 27.160],
  ["M9", 20.876, 29.160],
  ["M9", 20.876, 31.160],
  ["M9", 20.876, 33.160],
  ["M9", 20.876, 35.160],
  ["M9", 20.876, 37.160],
  ["M9", 20.876, 39.160],
  ["M9", 15.320, 23.160],
  ["M9", 15.320, 25.160],
  ["M9", 15.320, 27.160],
  ["M9", 15.320, 29.160],
  ["M9", 15.320, 31.160],
  ["M9", 15.320, 33.160],
  ["M9", 15.320, 35.160],
  ["M9", 15.320, 37.160],
  ["M9", 15.320, 39.160],
  ["M9", 76.436, 73.160],
  ["M9", 76.436, 75.160],
  ["M9", 76.436, 77.160],
  ["M9", 76.436, 79.160],
  ["M9", 76.436, 81.160],
  ["M9", 76.436, 83.160],
  ["M9", 76.436, 85.160],
  ["M9", 76.436, 87.160],
  ["M9", 76.436, 89.160],
  ["M9", 70.880, 73.160],
  ["M9", 70.880, 75.160],
  ["M9", 70.880, 77.160],
  ["M9", 70.880, 79.160],
  ["M9", 70.880, 81.160],
  ["M9", 70.880, 83.160],
  ["M9", 70.880, 85.160],
  ["M9", 70.880, 87.160],
  ["M9", 70.880, 89.160],
  ["M9", 65.324, 73.160],
  ["M9", 65.324, 75.160],
  ["M9", 65.324, 77.160],
  ["M9", 65.324, 79.160],
  ["M9", 65.324, 81.160],
  ["M9", 65.324, 83.160],
  ["M9", 65.324, 85.160],
  ["M9", 65.324, 87.160],
  ["M9", 65.324, 89.160],
  ["M9", 126.440, 23.160],
  ["M9", 126.440, 25.160],
  ["M9", 126.440, 27.160],
  ["M9", 126.440, 29.160],
  ["M9", 126.440, 31.160],
  ["M9", 126.440, 33.160],
  ["M9", 126.440, 35.160],
  ["M9", 126.440, 37.160],
  ["M9", 126.440, 39.160],
  ["M9", 120.884, 23.160],
  ["M9", 120.884, 25.160],
  ["M9", 120.884, 27.160],
  ["M9", 120.884, 29.160],
  ["M9", 120.884, 31.160],
  ["M9", 120.884, 33.160],
  ["M9", 120.884, 35.160],
  ["M9", 120.884, 37.160],
  ["M9", 120.884, 39.160],
  ["M9", 115.328, 23.160],
  ["M9", 115.328, 25.160],
  ["M9", 115.328, 27.160],
  ["M9", 115.328, 29.160],
  ["M9", 115.328, 31.160],
  ["M9", 115.328, 33.160],
  ["M9", 115.328, 35.160],
  ["M9", 115.328, 37.160],
  ["M9", 115.328, 39.160],
  ["M9", 176.444, 73.160],
  ["M9", 176.444, 75.160],
  ["M9", 176.444, 77.160],
  ["M9", 176.444, 79.160],
  ["M9", 176.444, 81.160],
  ["M9", 176.444, 83.160],
  ["M9", 176.444, 85.160],
  ["M9", 176.444, 87.160],
  ["M9", 176.444, 89.160],
  ["M9", 170.888, 73.160],
  ["M9", 170.888, 75.160],
  ["M9", 170.888, 77.160],
  ["M9", 170.888, 79.160],
  ["M9", 170.888, 81.160],
  ["M9", 170.888, 83.160],
  ["M9", 170.888, 85.160],
  ["M9", 170.888, 87.160],
  ["M9", 170.888, 89.160],
  ["M9", 165.332, 73.160],
  ["M9", 165.332, 75.160],
  ["M9", 165.332, 77.160],
  ["M9", 165.332, 79.160],
  ["M9", 165.332, 81.160],
  ["M9", 165.332, 83.160],
  ["M9", 165.332, 85.160],
  ["M9", 165.332, 87.160],
  ["M9", 165.332, 89.160],
  ["M9", 226.448, 23.160],
  ["M9", 226.448, 25.160],
  ["M9", 226.448, 27.160],
  ["M9", 226.448, 29.160],
  ["M9", 226.448, 31.160],
  ["M9", 226.448, 33.160],
  ["M9", 226.448, 35.160],
  ["M9", 226.448, 37.160],
  ["M9", 226.448, 39.160],
  ["M9", 220.892, 23.160],
  ["M9", 220.892, 25.160],
  ["M9", 220.892, 27.160],
  ["M9", 220.892, 29.160],
  ["M9", 220.892, 31.160],
  ["M9", 220.892, 33.160],
  ["M9", 220.892, 35.160],
  ["M9", 220.892, 37.160],
  ["M9", 220.892, 39.160],
  ["M9", 215.336, 23.160],
  ["M9", 215.336, 25.160],
  ["M9", 215.336, 27.160],
  ["M9", 215.336, 29.160],
  ["M9", 215.336, 31.160],
  ["M9", 215.336, 33.160],
  ["M9", 215.336, 35.160],
  ["M9", 215.336, 37.160],
  ["M9", 215.336, 39.160],
  ["M9", 276.452, 73.160],
  ["M9", 276.452, 75.160],
  ["M9", 276.452, 77.160],
  ["M9", 276.452, 79.160],
  ["M9", 276.452, 81.160],
  ["M9", 276.452, 83.160],
  ["M9", 276.452, 85.160],
  ["M9", 276.452, 87.160],
  ["M9", 276.452, 89.160],
  ["M9", 270.896, 73.160],
  ["M9", 270.896, 75.160],
  ["M9", 270.896, 77.160],
  ["M9", 270.896, 79.160],
  ["M9", 270.896, 81.160],
  ["M9", 270.896, 83.160],
  ["M9", 270.896, 85.160],
  ["M9", 270.896, 87.160],
  ["M9", 270.896, 89.160],
  ["M9", 265.340, 73.160],
  ["M9", 265.340, 75.160],
  ["M9", 265.340, 77.160],
  ["M9", 265.340, 79.160],
  ["M9", 265.340, 81.160],
  ["M9", 265.340, 83.160],
  ["M9", 265.340, 85.160],
  ["M9", 265.340, 87.160],
  ["M9", 265.340, 89.160],
  ["M9", 326.456, 23.160],
  ["M9", 326.456, 25.160],
  ["M9", 326.456, 27.160],
  ["M9", 326.456, 29.160],
  ["M9", 326.456, 31.160],
  ["M9", 326.456, 33.160],
  ["M9", 326.456, 35.160],
  ["M9", 326.456, 37.160],
  ["M9", 326.456, 39.160],
  ["M9", 320.900, 23.160],
  ["M9", 320.900, 25.160],
  ["M9", 320.900, 27.160],
  ["M9", 320.900, 29.160],
  ["M9", 320.900, 31.160],
  ["M9", 320.900, 33.160],
  ["M9", 320.900, 35.160],
  ["M9", 320.900, 37.160],
  ["M9", 320.900, 39.160],
  ["M9", 315.344, 23.160],
  ["M9", 315.344, 25.160],
  ["M9", 315.344, 27.160],
  ["M9", 315.344, 29.160],
  ["M9", 315.344, 31.160],
  ["M9", 315.344, 33.160],
  ["M9", 315.344, 35.160],
  ["M9", 315.344, 37.160],
  ["M9", 315.344, 39.160],
  ["M9", 376.460, 73.160],
  ["M9", 376.460, 75.160],
  ["M9", 376.460, 77.160],
  ["M9", 376.460, 79.160],
  ["M9", 376.460, 81.160],
  ["M9", 376.460, 83.160],
  ["M9", 376.460, 85.160],
  ["M9", 376.460, 87.160],
  ["M9", 376.460, 89.160],
  ["M9", 370.904, 73.160],
  ["M9", 370.904, 75.160],
  ["M9", 370.904, 77.160],
  ["M9", 370.904, 79.160],
  ["M9", 370.904, 81.160],
  ["M9", 370.904, 83.160],
  ["M9", 370.904, 85.160],
  ["M9", 370.904, 87.160],
  ["M9", 370.904, 89.160],
  ["M9", 365.348, 73.160],
  ["M9", 365.348, 75.160],
  ["M9", 365.348, 77.160],
  ["M9", 365.348, 79.160],
  ["M9", 365.348, 81.160],
  ["M9", 365.348, 83.160],
  ["M9", 365.348, 85.160],
  ["M9", 365.348, 87.160],
  ["M9", 365.348, 89.160],
  ["M9", 426.464, 23.160],
  ["M9", 426.464, 25.160],
  ["M9", 426.464, 27.160],
  ["M9", 426.464, 29.160],
  ["M9", 426.464, 31.160],
  ["M9", 426.464, 33.160],
  ["M9", 426.464, 35.160],
  ["M9", 426.464, 37.160],
  ["M9", 426.464, 39.160],
  ["M9", 420.908, 23.160],
  ["M9", 420.908, 25.160],
  ["M9", 420.908, 27.160],
  ["M9", 420.908, 29.160],
  ["M9", 420.908, 31.160],
  ["M9", 420.908, 33.160],
  ["M9", 420.908, 35.160],
  ["M9", 420.908, 37.160],
  ["M9", 420.908, 39.160],
  ["M9", 415.352, 23.160],
  ["M9", 415.352, 25.160],
  ["M9", 415.352, 27.160],
  ["M9", 415.352, 29.160],
  ["M9", 415.352, 31.160],
  ["M9", 415.352, 33.160],
  ["M9", 415.352, 35.160],
  ["M9", 415.352, 37.160],
  ["M9", 415.352, 39.160]
]
