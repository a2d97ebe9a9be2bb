# Bump feed points of the top, written by flow/top/power.tcl with the floorplan: make bump-sources
[power]
sources.VDD = [["M9", 23.000, 17.000], ["M9", 23.000, 19.000], ["M9", 23.000, 21.000], ["M9", 23.000, 23.000], ["M9", 23.000, 25.000], ["M9", 23.000, 27.000], ["M9", 23.000, 29.000], ["M9", 23.000, 31.000], ["M9", 23.000, 33.000], ["M9", 23.000, 117.000], ["M9", 23.000, 119.000], ["M9", 23.000, 121.000], ["M9", 23.000, 123.000], ["M9", 23.000, 125.000], ["M9", 23.000, 127.000], ["M9", 23.000, 129.000], ["M9", 23.000, 131.000], ["M9", 23.000, 133.000], ["M9", 23.000, 217.000], ["M9", 23.000, 219.000], ["M9", 23.000, 221.000], ["M9", 23.000, 223.000], ["M9", 23.000, 225.000], ["M9", 23.000, 227.000], ["M9", 23.000, 229.000], ["M9", 23.000, 231.000], ["M9", 23.000, 233.000], ["M9", 73.000, 67.000], ["M9", 73.000, 69.000], ["M9", 73.000, 71.000], ["M9", 73.000, 73.000], ["M9", 73.000, 75.000], ["M9", 73.000, 77.000], ["M9", 73.000, 79.000], ["M9", 73.000, 81.000], ["M9", 73.000, 83.000], ["M9", 73.000, 167.000], ["M9", 73.000, 169.000], ["M9", 73.000, 171.000], ["M9", 73.000, 173.000], ["M9", 73.000, 175.000], ["M9", 73.000, 177.000], ["M9", 73.000, 179.000], ["M9", 73.000, 181.000], ["M9", 73.000, 183.000], ["M9", 123.000, 17.000], ["M9", 123.000, 19.000], ["M9", 123.000, 21.000], ["M9", 123.000, 23.000], ["M9", 123.000, 25.000], ["M9", 123.000, 27.000], ["M9", 123.000, 29.000], ["M9", 123.000, 31.000], ["M9", 123.000, 33.000], ["M9", 123.000, 117.000], ["M9", 123.000, 119.000], ["M9", 123.000, 121.000], ["M9", 123.000, 123.000], ["M9", 173.000, 67.000], ["M9", 173.000, 69.000], ["M9", 173.000, 71.000], ["M9", 173.000, 73.000], ["M9", 173.000, 75.000], ["M9", 173.000, 77.000], ["M9", 173.000, 79.000], ["M9", 173.000, 81.000], ["M9", 173.000, 83.000], ["M9", 223.000, 17.000], ["M9", 223.000, 19.000], ["M9", 223.000, 21.000], ["M9", 223.000, 23.000], ["M9", 223.000, 25.000], ["M9", 223.000, 27.000], ["M9", 223.000, 29.000], ["M9", 223.000, 31.000], ["M9", 223.000, 33.000], ["M9", 223.000, 117.000], ["M9", 223.000, 119.000], ["M9", 223.000, 121.000], ["M9", 223.000, 123.000], ["M9", 273.000, 67.000], ["M9", 273.000, 69.000], ["M9", 273.000, 71.000], ["M9", 273.000, 73.000], ["M9", 273.000, 75.000], ["M9", 273.000, 77.000], ["M9", 273.000, 79.000], ["M9", 273.000, 81.000], ["M9", 273.000, 83.000], ["M9", 323.000, 17.000], ["M9", 323.000, 19.000], ["M9", 323.000, 21.000], ["M9", 323.000, 23.000], ["M9", 323.000, 25.000], ["M9", 323.000, 27.000], ["M9", 323.000, 29.000], ["M9", 323.000, 31.000], ["M9", 323.000, 33.000], ["M9", 323.000, 117.000], ["M9", 323.000, 119.000], ["M9", 323.000, 121.000], ["M9", 323.000, 123.000]]
sources.VSS = [["M9", 27.000, 67.000], ["M9", 27.000, 69.000], ["M9", 27.000, 71.000], ["M9", 27.000, 73.000], ["M9", 27.000, 75.000], ["M9", 27.000, 77.000], ["M9", 27.000, 79.000], ["M9", 27.000, 81.000], ["M9", 27.000, 83.000], ["M9", 27.000, 167.000], ["M9", 27.000, 169.000], ["M9", 27.000, 171.000], ["M9", 27.000, 173.000], ["M9", 27.000, 175.000], ["M9", 27.000, 177.000], ["M9", 27.000, 179.000], ["M9", 27.000, 181.000], ["M9", 27.000, 183.000], ["M9", 77.000, 17.000], ["M9", 77.000, 19.000], ["M9", 77.000, 21.000], ["M9", 77.000, 23.000], ["M9", 77.000, 25.000], ["M9", 77.000, 27.000], ["M9", 77.000, 29.000], ["M9", 77.000, 31.000], ["M9", 77.000, 33.000], ["M9", 77.000, 117.000], ["M9", 77.000, 119.000], ["M9", 77.000, 121.000], ["M9", 77.000, 123.000], ["M9", 77.000, 125.000], ["M9", 77.000, 127.000], ["M9", 77.000, 129.000], ["M9", 77.000, 131.000], ["M9", 77.000, 133.000], ["M9", 77.000, 217.000], ["M9", 77.000, 219.000], ["M9", 77.000, 221.000], ["M9", 77.000, 223.000], ["M9", 77.000, 225.000], ["M9", 77.000, 227.000], ["M9", 77.000, 229.000], ["M9", 77.000, 231.000], ["M9", 77.000, 233.000], ["M9", 127.000, 67.000], ["M9", 127.000, 69.000], ["M9", 127.000, 71.000], ["M9", 127.000, 73.000], ["M9", 127.000, 75.000], ["M9", 127.000, 77.000], ["M9", 127.000, 79.000], ["M9", 127.000, 81.000], ["M9", 127.000, 83.000], ["M9", 177.000, 17.000], ["M9", 177.000, 19.000], ["M9", 177.000, 21.000], ["M9", 177.000, 23.000], ["M9", 177.000, 25.000], ["M9", 177.000, 27.000], ["M9", 177.000, 29.000], ["M9", 177.000, 31.000], ["M9", 177.000, 33.000], ["M9", 177.000, 117.000], ["M9", 177.000, 119.000], ["M9", 177.000, 121.000], ["M9", 177.000, 123.000], ["M9", 177.000, 125.000], ["M9", 177.000, 127.000], ["M9", 227.000, 67.000], ["M9", 227.000, 69.000], ["M9", 227.000, 71.000], ["M9", 227.000, 73.000], ["M9", 227.000, 75.000], ["M9", 227.000, 77.000], ["M9", 227.000, 79.000], ["M9", 227.000, 81.000], ["M9", 227.000, 83.000], ["M9", 277.000, 17.000], ["M9", 277.000, 19.000], ["M9", 277.000, 21.000], ["M9", 277.000, 23.000], ["M9", 277.000, 25.000], ["M9", 277.000, 27.000], ["M9", 277.000, 29.000], ["M9", 277.000, 31.000], ["M9", 277.000, 33.000], ["M9", 277.000, 117.000], ["M9", 277.000, 119.000], ["M9", 277.000, 121.000], ["M9", 277.000, 123.000], ["M9", 277.000, 125.000], ["M9", 277.000, 127.000], ["M9", 327.000, 67.000], ["M9", 327.000, 69.000], ["M9", 327.000, 71.000], ["M9", 327.000, 73.000], ["M9", 327.000, 75.000], ["M9", 327.000, 77.000], ["M9", 327.000, 79.000], ["M9", 327.000, 81.000], ["M9", 327.000, 83.000]]
