# Bump feed points of the top, written by flow/top/power.tcl with the floorplan: make bump-sources
[power]
sources.VDD = [["M9", 31.000, 17.000], ["M9", 31.000, 19.000], ["M9", 31.000, 21.000], ["M9", 31.000, 23.000], ["M9", 31.000, 25.000], ["M9", 31.000, 27.000], ["M9", 31.000, 29.000], ["M9", 31.000, 31.000], ["M9", 31.000, 33.000], ["M9", 25.000, 17.000], ["M9", 25.000, 19.000], ["M9", 25.000, 21.000], ["M9", 25.000, 23.000], ["M9", 25.000, 25.000], ["M9", 25.000, 27.000], ["M9", 25.000, 29.000], ["M9", 25.000, 31.000], ["M9", 25.000, 33.000], ["M9", 19.000, 17.000], ["M9", 19.000, 19.000], ["M9", 19.000, 21.000], ["M9", 19.000, 23.000], ["M9", 19.000, 25.000], ["M9", 19.000, 27.000], ["M9", 19.000, 29.000], ["M9", 19.000, 31.000], ["M9", 19.000, 33.000], ["M9", 31.000, 117.000], ["M9", 31.000, 119.000], ["M9", 31.000, 121.000], ["M9", 31.000, 123.000], ["M9", 31.000, 125.000], ["M9", 31.000, 127.000], ["M9", 31.000, 129.000], ["M9", 31.000, 131.000], ["M9", 31.000, 133.000], ["M9", 25.000, 117.000], ["M9", 25.000, 119.000], ["M9", 25.000, 121.000], ["M9", 25.000, 123.000], ["M9", 25.000, 125.000], ["M9", 25.000, 127.000], ["M9", 25.000, 129.000], ["M9", 25.000, 131.000], ["M9", 25.000, 133.000], ["M9", 19.000, 117.000], ["M9", 19.000, 119.000], ["M9", 19.000, 121.000], ["M9", 19.000, 123.000], ["M9", 19.000, 125.000], ["M9", 19.000, 127.000], ["M9", 19.000, 129.000], ["M9", 19.000, 131.000], ["M9", 19.000, 133.000], ["M9", 31.000, 217.000], ["M9", 31.000, 219.000], ["M9", 31.000, 221.000], ["M9", 31.000, 223.000], ["M9", 31.000, 225.000], ["M9", 31.000, 227.000], ["M9", 31.000, 229.000], ["M9", 31.000, 231.000], ["M9", 31.000, 233.000], ["M9", 25.000, 217.000], ["M9", 25.000, 219.000], ["M9", 25.000, 221.000], ["M9", 25.000, 223.000], ["M9", 25.000, 225.000], ["M9", 25.000, 227.000], ["M9", 25.000, 229.000], ["M9", 25.000, 231.000], ["M9", 25.000, 233.000], ["M9", 19.000, 217.000], ["M9", 19.000, 219.000], ["M9", 19.000, 221.000], ["M9", 19.000, 223.000], ["M9", 19.000, 225.000], ["M9", 19.000, 227.000], ["M9", 19.000, 229.000], ["M9", 19.000, 231.000], ["M9", 19.000, 233.000], ["M9", 79.000, 67.000], ["M9", 79.000, 69.000], ["M9", 79.000, 71.000], ["M9", 79.000, 73.000], ["M9", 79.000, 75.000], ["M9", 79.000, 77.000], ["M9", 79.000, 79.000], ["M9", 79.000, 81.000], ["M9", 79.000, 83.000], ["M9", 73.000, 67.000], ["M9", 73.000, 69.000], ["M9", 73.000, 71.000], ["M9", 73.000, 73.000], ["M9", 73.000, 75.000], ["M9", 73.000, 77.000], ["M9", 73.000, 79.000], ["M9", 73.000, 81.000], ["M9", 73.000, 83.000], ["M9", 67.000, 67.000], ["M9", 67.000, 69.000], ["M9", 67.000, 71.000], ["M9", 67.000, 73.000], ["M9", 67.000, 75.000], ["M9", 67.000, 77.000], ["M9", 67.000, 79.000], ["M9", 67.000, 81.000], ["M9", 67.000, 83.000], ["M9", 79.000, 167.000], ["M9", 79.000, 169.000], ["M9", 79.000, 171.000], ["M9", 79.000, 173.000], ["M9", 79.000, 175.000], ["M9", 79.000, 177.000], ["M9", 79.000, 179.000], ["M9", 79.000, 181.000], ["M9", 79.000, 183.000], ["M9", 73.000, 167.000], ["M9", 73.000, 169.000], ["M9", 73.000, 171.000], ["M9", 73.000, 173.000], ["M9", 73.000, 175.000], ["M9", 73.000, 177.000], ["M9", 73.000, 179.000], ["M9", 73.000, 181.000], ["M9", 73.000, 183.000], ["M9", 67.000, 167.000], ["M9", 67.000, 169.000], ["M9", 67.000, 171.000], ["M9", 67.000, 173.000], ["M9", 67.000, 175.000], ["M9", 67.000, 177.000], ["M9", 67.000, 179.000], ["M9", 67.000, 181.000], ["M9", 67.000, 183.000], ["M9", 133.000, 17.000], ["M9", 133.000, 19.000], ["M9", 133.000, 21.000], ["M9", 133.000, 23.000], ["M9", 133.000, 25.000], ["M9", 133.000, 27.000], ["M9", 133.000, 29.000], ["M9", 133.000, 31.000], ["M9", 133.000, 33.000], ["M9", 127.000, 17.000], ["M9", 127.000, 19.000], ["M9", 127.000, 21.000], ["M9", 127.000, 23.000], ["M9", 127.000, 25.000], ["M9", 127.000, 27.000], ["M9", 127.000, 29.000], ["M9", 127.000, 31.000], ["M9", 127.000, 33.000], ["M9", 121.000, 17.000], ["M9", 121.000, 19.000], ["M9", 121.000, 21.000], ["M9", 121.000, 23.000], ["M9", 121.000, 25.000], ["M9", 121.000, 27.000], ["M9", 121.000, 29.000], ["M9", 121.000, 31.000], ["M9", 121.000, 33.000], ["M9", 133.000, 117.000], ["M9", 133.000, 119.000], ["M9", 133.000, 121.000], ["M9", 133.000, 123.000], ["M9", 133.000, 125.000], ["M9", 133.000, 127.000], ["M9", 133.000, 129.000], ["M9", 133.000, 131.000], ["M9", 133.000, 133.000], ["M9", 127.000, 117.000], ["M9", 127.000, 119.000], ["M9", 127.000, 121.000], ["M9", 127.000, 123.000], ["M9", 127.000, 125.000], ["M9", 127.000, 127.000], ["M9", 127.000, 129.000], ["M9", 127.000, 131.000], ["M9", 127.000, 133.000], ["M9", 121.000, 117.000], ["M9", 121.000, 119.000], ["M9", 121.000, 121.000], ["M9", 121.000, 123.000], ["M9", 121.000, 125.000], ["M9", 121.000, 127.000], ["M9", 121.000, 129.000], ["M9", 121.000, 131.000], ["M9", 121.000, 133.000], ["M9", 181.000, 67.000], ["M9", 181.000, 69.000], ["M9", 181.000, 71.000], ["M9", 181.000, 73.000], ["M9", 181.000, 75.000], ["M9", 181.000, 77.000], ["M9", 181.000, 79.000], ["M9", 181.000, 81.000], ["M9", 181.000, 83.000], ["M9", 175.000, 67.000], ["M9", 175.000, 69.000], ["M9", 175.000, 71.000], ["M9", 175.000, 73.000], ["M9", 175.000, 75.000], ["M9", 175.000, 77.000], ["M9", 175.000, 79.000], ["M9", 175.000, 81.000], ["M9", 175.000, 83.000], ["M9", 169.000, 67.000], ["M9", 169.000, 69.000], ["M9", 169.000, 71.000], ["M9", 169.000, 73.000], ["M9", 169.000, 75.000], ["M9", 169.000, 77.000], ["M9", 169.000, 79.000], ["M9", 169.000, 81.000], ["M9", 169.000, 83.000], ["M9", 229.000, 17.000], ["M9", 229.000, 19.000], ["M9", 229.000, 21.000], ["M9", 229.000, 23.000], ["M9", 229.000, 25.000], ["M9", 229.000, 27.000], ["M9", 229.000, 29.000], ["M9", 229.000, 31.000], ["M9", 229.000, 33.000], ["M9", 223.000, 17.000], ["M9", 223.000, 19.000], ["M9", 223.000, 21.000], ["M9", 223.000, 23.000], ["M9", 223.000, 25.000], ["M9", 223.000, 27.000], ["M9", 223.000, 29.000], ["M9", 223.000, 31.000], ["M9", 223.000, 33.000], ["M9", 217.000, 17.000], ["M9", 217.000, 19.000], ["M9", 217.000, 21.000], ["M9", 217.000, 23.000], ["M9", 217.000, 25.000], ["M9", 217.000, 27.000], ["M9", 217.000, 29.000], ["M9", 217.000, 31.000], ["M9", 217.000, 33.000], ["M9", 229.000, 117.000], ["M9", 229.000, 119.000], ["M9", 229.000, 121.000], ["M9", 229.000, 123.000], ["M9", 229.000, 125.000], ["M9", 229.000, 127.000], ["M9", 229.000, 129.000], ["M9", 229.000, 131.000], ["M9", 229.000, 133.000], ["M9", 223.000, 117.000], ["M9", 223.000, 119.000], ["M9", 223.000, 121.000], ["M9", 223.000, 123.000], ["M9", 223.000, 125.000], ["M9", 223.000, 127.000], ["M9", 223.000, 129.000], ["M9", 223.000, 131.000], ["M9", 223.000, 133.000], ["M9", 217.000, 117.000], ["M9", 217.000, 119.000], ["M9", 217.000, 121.000], ["M9", 217.000, 123.000], ["M9", 217.000, 125.000], ["M9", 217.000, 127.000], ["M9", 217.000, 129.000], ["M9", 217.000, 131.000], ["M9", 217.000, 133.000], ["M9", 283.000, 67.000], ["M9", 283.000, 69.000], ["M9", 283.000, 71.000], ["M9", 283.000, 73.000], ["M9", 283.000, 75.000], ["M9", 283.000, 77.000], ["M9", 283.000, 79.000], ["M9", 283.000, 81.000], ["M9", 283.000, 83.000], ["M9", 277.000, 67.000], ["M9", 277.000, 69.000], ["M9", 277.000, 71.000], ["M9", 277.000, 73.000], ["M9", 277.000, 75.000], ["M9", 277.000, 77.000], ["M9", 277.000, 79.000], ["M9", 277.000, 81.000], ["M9", 277.000, 83.000], ["M9", 271.000, 67.000], ["M9", 271.000, 69.000], ["M9", 271.000, 71.000], ["M9", 271.000, 73.000], ["M9", 271.000, 75.000], ["M9", 271.000, 77.000], ["M9", 271.000, 79.000], ["M9", 271.000, 81.000], ["M9", 271.000, 83.000], ["M9", 331.000, 17.000], ["M9", 331.000, 19.000], ["M9", 331.000, 21.000], ["M9", 331.000, 23.000], ["M9", 331.000, 25.000], ["M9", 331.000, 27.000], ["M9", 331.000, 29.000], ["M9", 331.000, 31.000], ["M9", 331.000, 33.000], ["M9", 325.000, 17.000], ["M9", 325.000, 19.000], ["M9", 325.000, 21.000], ["M9", 325.000, 23.000], ["M9", 325.000, 25.000], ["M9", 325.000, 27.000], ["M9", 325.000, 29.000], ["M9", 325.000, 31.000], ["M9", 325.000, 33.000], ["M9", 319.000, 17.000], ["M9", 319.000, 19.000], ["M9", 319.000, 21.000], ["M9", 319.000, 23.000], ["M9", 319.000, 25.000], ["M9", 319.000, 27.000], ["M9", 319.000, 29.000], ["M9", 319.000, 31.000], ["M9", 319.000, 33.000], ["M9", 331.000, 117.000], ["M9", 331.000, 119.000], ["M9", 331.000, 121.000], ["M9", 331.000, 123.000], ["M9", 331.000, 125.000], ["M9", 331.000, 127.000], ["M9", 331.000, 129.000], ["M9", 331.000, 131.000], ["M9", 331.000, 133.000], ["M9", 325.000, 117.000], ["M9", 325.000, 119.000], ["M9", 325.000, 121.000], ["M9", 325.000, 123.000], ["M9", 325.000, 125.000], ["M9", 325.000, 127.000], ["M9", 325.000, 129.000], ["M9", 325.000, 131.000], ["M9", 325.000, 133.000], ["M9", 319.000, 117.000], ["M9", 319.000, 119.000], ["M9", 319.000, 121.000], ["M9", 319.000, 123.000], ["M9", 319.000, 125.000], ["M9", 319.000, 127.000], ["M9", 319.000, 129.000], ["M9", 319.000, 131.000], ["M9", 319.000, 133.000]]
sources.VSS = [["M9", 34.000, 67.000], ["M9", 34.000, 69.000], ["M9", 34.000, 71.000], ["M9", 34.000, 73.000], ["M9", 34.000, 75.000], ["M9", 34.000, 77.000], ["M9", 34.000, 79.000], ["M9", 34.000, 81.000], ["M9", 34.000, 83.000], ["M9", 28.000, 67.000], ["M9", 28.000, 69.000], ["M9", 28.000, 71.000], ["M9", 28.000, 73.000], ["M9", 28.000, 75.000], ["M9", 28.000, 77.000], ["M9", 28.000, 79.000], ["M9", 28.000, 81.000], ["M9", 28.000, 83.000], ["M9", 22.000, 67.000], ["M9", 22.000, 69.000], ["M9", 22.000, 71.000], ["M9", 22.000, 73.000], ["M9", 22.000, 75.000], ["M9", 22.000, 77.000], ["M9", 22.000, 79.000], ["M9", 22.000, 81.000], ["M9", 22.000, 83.000], ["M9", 16.000, 67.000], ["M9", 16.000, 69.000], ["M9", 16.000, 71.000], ["M9", 16.000, 73.000], ["M9", 16.000, 75.000], ["M9", 16.000, 77.000], ["M9", 16.000, 79.000], ["M9", 16.000, 81.000], ["M9", 16.000, 83.000], ["M9", 34.000, 167.000], ["M9", 34.000, 169.000], ["M9", 34.000, 171.000], ["M9", 34.000, 173.000], ["M9", 34.000, 175.000], ["M9", 34.000, 177.000], ["M9", 34.000, 179.000], ["M9", 34.000, 181.000], ["M9", 34.000, 183.000], ["M9", 28.000, 167.000], ["M9", 28.000, 169.000], ["M9", 28.000, 171.000], ["M9", 28.000, 173.000], ["M9", 28.000, 175.000], ["M9", 28.000, 177.000], ["M9", 28.000, 179.000], ["M9", 28.000, 181.000], ["M9", 28.000, 183.000], ["M9", 22.000, 167.000], ["M9", 22.000, 169.000], ["M9", 22.000, 171.000], ["M9", 22.000, 173.000], ["M9", 22.000, 175.000], ["M9", 22.000, 177.000], ["M9", 22.000, 179.000], ["M9", 22.000, 181.000], ["M9", 22.000, 183.000], ["M9", 16.000, 167.000], ["M9", 16.000, 169.000], ["M9", 16.000, 171.000], ["M9", 16.000, 173.000], ["M9", 16.000, 175.000], ["M9", 16.000, 177.000], ["M9", 16.000, 179.000], ["M9", 16.000, 181.000], ["M9", 16.000, 183.000], ["M9", 82.000, 17.000], ["M9", 82.000, 19.000], ["M9", 82.000, 21.000], ["M9", 82.000, 23.000], ["M9", 82.000, 25.000], ["M9", 82.000, 27.000], ["M9", 82.000, 29.000], ["M9", 82.000, 31.000], ["M9", 82.000, 33.000], ["M9", 76.000, 17.000], ["M9", 76.000, 19.000], ["M9", 76.000, 21.000], ["M9", 76.000, 23.000], ["M9", 76.000, 25.000], ["M9", 76.000, 27.000], ["M9", 76.000, 29.000], ["M9", 76.000, 31.000], ["M9", 76.000, 33.000], ["M9", 70.000, 17.000], ["M9", 70.000, 19.000], ["M9", 70.000, 21.000], ["M9", 70.000, 23.000], ["M9", 70.000, 25.000], ["M9", 70.000, 27.000], ["M9", 70.000, 29.000], ["M9", 70.000, 31.000], ["M9", 70.000, 33.000], ["M9", 82.000, 117.000], ["M9", 82.000, 119.000], ["M9", 82.000, 121.000], ["M9", 82.000, 123.000], ["M9", 82.000, 125.000], ["M9", 82.000, 127.000], ["M9", 82.000, 129.000], ["M9", 82.000, 131.000], ["M9", 82.000, 133.000], ["M9", 76.000, 117.000], ["M9", 76.000, 119.000], ["M9", 76.000, 121.000], ["M9", 76.000, 123.000], ["M9", 76.000, 125.000], ["M9", 76.000, 127.000], ["M9", 76.000, 129.000], ["M9", 76.000, 131.000], ["M9", 76.000, 133.000], ["M9", 70.000, 117.000], ["M9", 70.000, 119.000], ["M9", 70.000, 121.000], ["M9", 70.000, 123.000], ["M9", 70.000, 125.000], ["M9", 70.000, 127.000], ["M9", 70.000, 129.000], ["M9", 70.000, 131.000], ["M9", 70.000, 133.000], ["M9", 82.000, 217.000], ["M9", 82.000, 219.000], ["M9", 82.000, 221.000], ["M9", 82.000, 223.000], ["M9", 82.000, 225.000], ["M9", 82.000, 227.000], ["M9", 82.000, 229.000], ["M9", 82.000, 231.000], ["M9", 82.000, 233.000], ["M9", 76.000, 217.000], ["M9", 76.000, 219.000], ["M9", 76.000, 221.000], ["M9", 76.000, 223.000], ["M9", 76.000, 225.000], ["M9", 76.000, 227.000], ["M9", 76.000, 229.000], ["M9", 76.000, 231.000], ["M9", 76.000, 233.000], ["M9", 70.000, 217.000], ["M9", 70.000, 219.000], ["M9", 70.000, 221.000], ["M9", 70.000, 223.000], ["M9", 70.000, 225.000], ["M9", 70.000, 227.000], ["M9", 70.000, 229.000], ["M9", 70.000, 231.000], ["M9", 70.000, 233.000], ["M9", 130.000, 67.000], ["M9", 130.000, 69.000], ["M9", 130.000, 71.000], ["M9", 130.000, 73.000], ["M9", 130.000, 75.000], ["M9", 130.000, 77.000], ["M9", 130.000, 79.000], ["M9", 130.000, 81.000], ["M9", 130.000, 83.000], ["M9", 124.000, 67.000], ["M9", 124.000, 69.000], ["M9", 124.000, 71.000], ["M9", 124.000, 73.000], ["M9", 124.000, 75.000], ["M9", 124.000, 77.000], ["M9", 124.000, 79.000], ["M9", 124.000, 81.000], ["M9", 124.000, 83.000], ["M9", 118.000, 67.000], ["M9", 118.000, 69.000], ["M9", 118.000, 71.000], ["M9", 118.000, 73.000], ["M9", 118.000, 75.000], ["M9", 118.000, 77.000], ["M9", 118.000, 79.000], ["M9", 118.000, 81.000], ["M9", 118.000, 83.000], ["M9", 184.000, 17.000], ["M9", 184.000, 19.000], ["M9", 184.000, 21.000], ["M9", 184.000, 23.000], ["M9", 184.000, 25.000], ["M9", 184.000, 27.000], ["M9", 184.000, 29.000], ["M9", 184.000, 31.000], ["M9", 184.000, 33.000], ["M9", 178.000, 17.000], ["M9", 178.000, 19.000], ["M9", 178.000, 21.000], ["M9", 178.000, 23.000], ["M9", 178.000, 25.000], ["M9", 178.000, 27.000], ["M9", 178.000, 29.000], ["M9", 178.000, 31.000], ["M9", 178.000, 33.000], ["M9", 172.000, 17.000], ["M9", 172.000, 19.000], ["M9", 172.000, 21.000], ["M9", 172.000, 23.000], ["M9", 172.000, 25.000], ["M9", 172.000, 27.000], ["M9", 172.000, 29.000], ["M9", 172.000, 31.000], ["M9", 172.000, 33.000], ["M9", 166.000, 17.000], ["M9", 166.000, 19.000], ["M9", 166.000, 21.000], ["M9", 166.000, 23.000], ["M9", 166.000, 25.000], ["M9", 166.000, 27.000], ["M9", 166.000, 29.000], ["M9", 166.000, 31.000], ["M9", 166.000, 33.000], ["M9", 184.000, 117.000], ["M9", 184.000, 119.000], ["M9", 184.000, 121.000], ["M9", 184.000, 123.000], ["M9", 184.000, 125.000], ["M9", 184.000, 127.000], ["M9", 184.000, 129.000], ["M9", 184.000, 131.000], ["M9", 184.000, 133.000], ["M9", 178.000, 117.000], ["M9", 178.000, 119.000], ["M9", 178.000, 121.000], ["M9", 178.000, 123.000], ["M9", 178.000, 125.000], ["M9", 178.000, 127.000], ["M9", 178.000, 129.000], ["M9", 178.000, 131.000], ["M9", 178.000, 133.000], ["M9", 172.000, 117.000], ["M9", 172.000, 119.000], ["M9", 172.000, 121.000], ["M9", 172.000, 123.000], ["M9", 172.000, 125.000], ["M9", 172.000, 127.000], ["M9", 172.000, 129.000], ["M9", 172.000, 131.000], ["M9", 172.000, 133.000], ["M9", 166.000, 117.000], ["M9", 166.000, 119.000], ["M9", 166.000, 121.000], ["M9", 166.000, 123.000], ["M9", 166.000, 125.000], ["M9", 166.000, 127.000], ["M9", 166.000, 129.000], ["M9", 166.000, 131.000], ["M9", 166.000, 133.000], ["M9", 232.000, 67.000], ["M9", 232.000, 69.000], ["M9", 232.000, 71.000], ["M9", 232.000, 73.000], ["M9", 232.000, 75.000], ["M9", 232.000, 77.000], ["M9", 232.000, 79.000], ["M9", 232.000, 81.000], ["M9", 232.000, 83.000], ["M9", 226.000, 67.000], ["M9", 226.000, 69.000], ["M9", 226.000, 71.000], ["M9", 226.000, 73.000], ["M9", 226.000, 75.000], ["M9", 226.000, 77.000], ["M9", 226.000, 79.000], ["M9", 226.000, 81.000], ["M9", 226.000, 83.000], ["M9", 220.000, 67.000], ["M9", 220.000, 69.000], ["M9", 220.000, 71.000], ["M9", 220.000, 73.000], ["M9", 220.000, 75.000], ["M9", 220.000, 77.000], ["M9", 220.000, 79.000], ["M9", 220.000, 81.000], ["M9", 220.000, 83.000], ["M9", 280.000, 17.000], ["M9", 280.000, 19.000], ["M9", 280.000, 21.000], ["M9", 280.000, 23.000], ["M9", 280.000, 25.000], ["M9", 280.000, 27.000], ["M9", 280.000, 29.000], ["M9", 280.000, 31.000], ["M9", 280.000, 33.000], ["M9", 274.000, 17.000], ["M9", 274.000, 19.000], ["M9", 274.000, 21.000], ["M9", 274.000, 23.000], ["M9", 274.000, 25.000], ["M9", 274.000, 27.000], ["M9", 274.000, 29.000], ["M9", 274.000, 31.000], ["M9", 274.000, 33.000], ["M9", 268.000, 17.000], ["M9", 268.000, 19.000], ["M9", 268.000, 21.000], ["M9", 268.000, 23.000], ["M9", 268.000, 25.000], ["M9", 268.000, 27.000], ["M9", 268.000, 29.000], ["M9", 268.000, 31.000], ["M9", 268.000, 33.000], ["M9", 280.000, 117.000], ["M9", 280.000, 119.000], ["M9", 280.000, 121.000], ["M9", 280.000, 123.000], ["M9", 280.000, 125.000], ["M9", 280.000, 127.000], ["M9", 280.000, 129.000], ["M9", 280.000, 131.000], ["M9", 280.000, 133.000], ["M9", 274.000, 117.000], ["M9", 274.000, 119.000], ["M9", 274.000, 121.000], ["M9", 274.000, 123.000], ["M9", 274.000, 125.000], ["M9", 274.000, 127.000], ["M9", 274.000, 129.000], ["M9", 274.000, 131.000], ["M9", 274.000, 133.000], ["M9", 268.000, 117.000], ["M9", 268.000, 119.000], ["M9", 268.000, 121.000], ["M9", 268.000, 123.000], ["M9", 268.000, 125.000], ["M9", 268.000, 127.000], ["M9", 268.000, 129.000], ["M9", 268.000, 131.000], ["M9", 268.000, 133.000], ["M9", 334.000, 67.000], ["M9", 334.000, 69.000], ["M9", 334.000, 71.000], ["M9", 334.000, 73.000], ["M9", 334.000, 75.000], ["M9", 334.000, 77.000], ["M9", 334.000, 79.000], ["M9", 334.000, 81.000], ["M9", 334.000, 83.000], ["M9", 328.000, 67.000], ["M9", 328.000, 69.000], ["M9", 328.000, 71.000], ["M9", 328.000, 73.000], ["M9", 328.000, 75.000], ["M9", 328.000, 77.000], ["M9", 328.000, 79.000], ["M9", 328.000, 81.000], ["M9", 328.000, 83.000], ["M9", 322.000, 67.000], ["M9", 322.000, 69.000], ["M9", 322.000, 71.000], ["M9", 322.000, 73.000], ["M9", 322.000, 75.000], ["M9", 322.000, 77.000], ["M9", 322.000, 79.000], ["M9", 322.000, 81.000], ["M9", 322.000, 83.000], ["M9", 316.000, 67.000], ["M9", 316.000, 69.000], ["M9", 316.000, 71.000], ["M9", 316.000, 73.000], ["M9", 316.000, 75.000], ["M9", 316.000, 77.000], ["M9", 316.000, 79.000], ["M9", 316.000, 81.000], ["M9", 316.000, 83.000]]
