# Bump pads on M9 from the floorplan, written by scripts/checks/bump_sources.sh
# from build/kenitra_nse/ir/power_sources.toml. Write it again after any floorplan or grid change.
[power]
sources.VDD = [["M9", 24.766, 12.500], ["M9", 24.766, 14.500], ["M9", 24.766, 16.500], ["M9", 24.766, 18.500], ["M9", 24.766, 20.500], ["M9", 24.766, 22.500], ["M9", 24.766, 24.500], ["M9", 24.766, 26.500], ["M9", 19.766, 12.500], ["M9", 19.766, 14.500], ["M9", 19.766, 16.500], ["M9", 19.766, 18.500], ["M9", 19.766, 20.500], ["M9", 19.766, 22.500], ["M9", 19.766, 24.500], ["M9", 19.766, 26.500], ["M9", 14.766, 12.500], ["M9", 14.766, 14.500], ["M9", 14.766, 16.500], ["M9", 14.766, 18.500], ["M9", 14.766, 20.500], ["M9", 14.766, 22.500], ["M9", 14.766, 24.500], ["M9", 14.766, 26.500], ["M9", 24.766, 112.500], ["M9", 24.766, 114.500], ["M9", 24.766, 116.500], ["M9", 24.766, 118.500], ["M9", 24.766, 120.500], ["M9", 24.766, 122.500], ["M9", 24.766, 124.500], ["M9", 24.766, 126.500], ["M9", 19.766, 112.500], ["M9", 19.766, 114.500], ["M9", 19.766, 116.500], ["M9", 19.766, 118.500], ["M9", 19.766, 120.500], ["M9", 19.766, 122.500], ["M9", 19.766, 124.500], ["M9", 19.766, 126.500], ["M9", 14.766, 112.500], ["M9", 14.766, 114.500], ["M9", 14.766, 116.500], ["M9", 14.766, 118.500], ["M9", 14.766, 120.500], ["M9", 14.766, 122.500], ["M9", 14.766, 124.500], ["M9", 14.766, 126.500], ["M9", 74.766, 62.500], ["M9", 74.766, 64.500], ["M9", 74.766, 66.500], ["M9", 74.766, 68.500], ["M9", 74.766, 70.500], ["M9", 74.766, 72.500], ["M9", 74.766, 74.500], ["M9", 74.766, 76.500], ["M9", 69.766, 62.500], ["M9", 69.766, 64.500], ["M9", 69.766, 66.500], ["M9", 69.766, 68.500], ["M9", 69.766, 70.500], ["M9", 69.766, 72.500], ["M9", 69.766, 74.500], ["M9", 69.766, 76.500], ["M9", 64.766, 62.500], ["M9", 64.766, 64.500], ["M9", 64.766, 66.500], ["M9", 64.766, 68.500], ["M9", 64.766, 70.500], ["M9", 64.766, 72.500], ["M9", 64.766, 74.500], ["M9", 64.766, 76.500], ["M9", 74.766, 162.500], ["M9", 74.766, 164.500], ["M9", 74.766, 166.500], ["M9", 74.766, 168.500], ["M9", 74.766, 170.500], ["M9", 74.766, 172.500], ["M9", 74.766, 174.500], ["M9", 74.766, 176.500], ["M9", 69.766, 162.500], ["M9", 69.766, 164.500], ["M9", 69.766, 166.500], ["M9", 69.766, 168.500], ["M9", 69.766, 170.500], ["M9", 69.766, 172.500], ["M9", 69.766, 174.500], ["M9", 69.766, 176.500], ["M9", 64.766, 162.500], ["M9", 64.766, 164.500], ["M9", 64.766, 166.500], ["M9", 64.766, 168.500], ["M9", 64.766, 170.500], ["M9", 64.766, 172.500], ["M9", 64.766, 174.500], ["M9", 64.766, 176.500], ["M9", 124.766, 12.500], ["M9", 124.766, 14.500], ["M9", 124.766, 16.500], ["M9", 124.766, 18.500], ["M9", 124.766, 20.500], ["M9", 124.766, 22.500], ["M9", 124.766, 24.500], ["M9", 124.766, 26.500], ["M9", 119.766, 12.500], ["M9", 119.766, 14.500], ["M9", 119.766, 16.500], ["M9", 119.766, 18.500], ["M9", 119.766, 20.500], ["M9", 119.766, 22.500], ["M9", 119.766, 24.500], ["M9", 119.766, 26.500], ["M9", 114.766, 12.500], ["M9", 114.766, 14.500], ["M9", 114.766, 16.500], ["M9", 114.766, 18.500], ["M9", 114.766, 20.500], ["M9", 114.766, 22.500], ["M9", 114.766, 24.500], ["M9", 114.766, 26.500], ["M9", 124.766, 112.500], ["M9", 124.766, 114.500], ["M9", 124.766, 116.500], ["M9", 124.766, 118.500], ["M9", 124.766, 120.500], ["M9", 124.766, 122.500], ["M9", 124.766, 124.500], ["M9", 124.766, 126.500], ["M9", 119.766, 112.500], ["M9", 119.766, 114.500], ["M9", 119.766, 116.500], ["M9", 119.766, 118.500], ["M9", 119.766, 120.500], ["M9", 119.766, 122.500], ["M9", 119.766, 124.500], ["M9", 119.766, 126.500], ["M9", 114.766, 112.500], ["M9", 114.766, 114.500], ["M9", 114.766, 116.500], ["M9", 114.766, 118.500], ["M9", 114.766, 120.500], ["M9", 114.766, 122.500], ["M9", 114.766, 124.500], ["M9", 114.766, 126.500], ["M9", 174.766, 62.500], ["M9", 174.766, 64.500], ["M9", 174.766, 66.500], ["M9", 174.766, 68.500], ["M9", 174.766, 70.500], ["M9", 174.766, 72.500], ["M9", 174.766, 74.500], ["M9", 174.766, 76.500], ["M9", 169.766, 62.500], ["M9", 169.766, 64.500], ["M9", 169.766, 66.500], ["M9", 169.766, 68.500], ["M9", 169.766, 70.500], ["M9", 169.766, 72.500], ["M9", 169.766, 74.500], ["M9", 169.766, 76.500], ["M9", 164.766, 62.500], ["M9", 164.766, 64.500], ["M9", 164.766, 66.500], ["M9", 164.766, 68.500], ["M9", 164.766, 70.500], ["M9", 164.766, 72.500], ["M9", 164.766, 74.500], ["M9", 164.766, 76.500], ["M9", 174.766, 162.500], ["M9", 174.766, 164.500], ["M9", 174.766, 166.500], ["M9", 174.766, 168.500], ["M9", 174.766, 170.500], ["M9", 174.766, 172.500], ["M9", 174.766, 174.500], ["M9", 174.766, 176.500], ["M9", 169.766, 162.500], ["M9", 169.766, 164.500], ["M9", 169.766, 166.500], ["M9", 169.766, 168.500], ["M9", 169.766, 170.500], ["M9", 169.766, 172.500], ["M9", 169.766, 174.500], ["M9", 169.766, 176.500], ["M9", 164.766, 162.500], ["M9", 164.766, 164.500], ["M9", 164.766, 166.500], ["M9", 164.766, 168.500], ["M9", 164.766, 170.500], ["M9", 164.766, 172.500], ["M9", 164.766, 174.500], ["M9", 164.766, 176.500], ["M9", 224.766, 12.500], ["M9", 224.766, 14.500], ["M9", 224.766, 16.500], ["M9", 224.766, 18.500], ["M9", 224.766, 20.500], ["M9", 224.766, 22.500], ["M9", 224.766, 24.500], ["M9", 224.766, 26.500], ["M9", 219.766, 12.500], ["M9", 219.766, 14.500], ["M9", 219.766, 16.500], ["M9", 219.766, 18.500], ["M9", 219.766, 20.500], ["M9", 219.766, 22.500], ["M9", 219.766, 24.500], ["M9", 219.766, 26.500], ["M9", 214.766, 12.500], ["M9", 214.766, 14.500], ["M9", 214.766, 16.500], ["M9", 214.766, 18.500], ["M9", 214.766, 20.500], ["M9", 214.766, 22.500], ["M9", 214.766, 24.500], ["M9", 214.766, 26.500], ["M9", 224.766, 112.500], ["M9", 224.766, 114.500], ["M9", 224.766, 116.500], ["M9", 224.766, 118.500], ["M9", 224.766, 120.500], ["M9", 224.766, 122.500], ["M9", 224.766, 124.500], ["M9", 224.766, 126.500], ["M9", 219.766, 112.500], ["M9", 219.766, 114.500], ["M9", 219.766, 116.500], ["M9", 219.766, 118.500], ["M9", 219.766, 120.500], ["M9", 219.766, 122.500], ["M9", 219.766, 124.500], ["M9", 219.766, 126.500], ["M9", 214.766, 112.500], ["M9", 214.766, 114.500], ["M9", 214.766, 116.500], ["M9", 214.766, 118.500], ["M9", 214.766, 120.500], ["M9", 214.766, 122.500], ["M9", 214.766, 124.500], ["M9", 214.766, 126.500], ["M9", 274.766, 62.500], ["M9", 274.766, 64.500], ["M9", 274.766, 66.500], ["M9", 274.766, 68.500], ["M9", 274.766, 70.500], ["M9", 274.766, 72.500], ["M9", 274.766, 74.500], ["M9", 274.766, 76.500], ["M9", 269.766, 62.500], ["M9", 269.766, 64.500], ["M9", 269.766, 66.500], ["M9", 269.766, 68.500], ["M9", 269.766, 70.500], ["M9", 269.766, 72.500], ["M9", 269.766, 74.500], ["M9", 269.766, 76.500], ["M9", 264.766, 62.500], ["M9", 264.766, 64.500], ["M9", 264.766, 66.500], ["M9", 264.766, 68.500], ["M9", 264.766, 70.500], ["M9", 264.766, 72.500], ["M9", 264.766, 74.500], ["M9", 264.766, 76.500], ["M9", 274.766, 162.500], ["M9", 274.766, 164.500], ["M9", 274.766, 166.500], ["M9", 274.766, 168.500], ["M9", 274.766, 170.500], ["M9", 274.766, 172.500], ["M9", 274.766, 174.500], ["M9", 274.766, 176.500], ["M9", 269.766, 162.500], ["M9", 269.766, 164.500], ["M9", 269.766, 166.500], ["M9", 269.766, 168.500], ["M9", 269.766, 170.500], ["M9", 269.766, 172.500], ["M9", 269.766, 174.500], ["M9", 269.766, 176.500], ["M9", 264.766, 162.500], ["M9", 264.766, 164.500], ["M9", 264.766, 166.500], ["M9", 264.766, 168.500], ["M9", 264.766, 170.500], ["M9", 264.766, 172.500], ["M9", 264.766, 174.500], ["M9", 264.766, 176.500]]
sources.VSS = [["M9", 27.266, 62.500], ["M9", 27.266, 64.500], ["M9", 27.266, 66.500], ["M9", 27.266, 68.500], ["M9", 27.266, 70.500], ["M9", 27.266, 72.500], ["M9", 27.266, 74.500], ["M9", 27.266, 76.500], ["M9", 22.266, 62.500], ["M9", 22.266, 64.500], ["M9", 22.266, 66.500], ["M9", 22.266, 68.500], ["M9", 22.266, 70.500], ["M9", 22.266, 72.500], ["M9", 22.266, 74.500], ["M9", 22.266, 76.500], ["M9", 17.266, 62.500], ["M9", 17.266, 64.500], ["M9", 17.266, 66.500], ["M9", 17.266, 68.500], ["M9", 17.266, 70.500], ["M9", 17.266, 72.500], ["M9", 17.266, 74.500], ["M9", 17.266, 76.500], ["M9", 27.266, 162.500], ["M9", 27.266, 164.500], ["M9", 27.266, 166.500], ["M9", 27.266, 168.500], ["M9", 27.266, 170.500], ["M9", 27.266, 172.500], ["M9", 27.266, 174.500], ["M9", 27.266, 176.500], ["M9", 22.266, 162.500], ["M9", 22.266, 164.500], ["M9", 22.266, 166.500], ["M9", 22.266, 168.500], ["M9", 22.266, 170.500], ["M9", 22.266, 172.500], ["M9", 22.266, 174.500], ["M9", 22.266, 176.500], ["M9", 17.266, 162.500], ["M9", 17.266, 164.500], ["M9", 17.266, 166.500], ["M9", 17.266, 168.500], ["M9", 17.266, 170.500], ["M9", 17.266, 172.500], ["M9", 17.266, 174.500], ["M9", 17.266, 176.500], ["M9", 77.266, 12.500], ["M9", 77.266, 14.500], ["M9", 77.266, 16.500], ["M9", 77.266, 18.500], ["M9", 77.266, 20.500], ["M9", 77.266, 22.500], ["M9", 77.266, 24.500], ["M9", 77.266, 26.500], ["M9", 72.266, 12.500], ["M9", 72.266, 14.500], ["M9", 72.266, 16.500], ["M9", 72.266, 18.500], ["M9", 72.266, 20.500], ["M9", 72.266, 22.500], ["M9", 72.266, 24.500], ["M9", 72.266, 26.500], ["M9", 67.266, 12.500], ["M9", 67.266, 14.500], ["M9", 67.266, 16.500], ["M9", 67.266, 18.500], ["M9", 67.266, 20.500], ["M9", 67.266, 22.500], ["M9", 67.266, 24.500], ["M9", 67.266, 26.500], ["M9", 77.266, 112.500], ["M9", 77.266, 114.500], ["M9", 77.266, 116.500], ["M9", 77.266, 118.500], ["M9", 77.266, 120.500], ["M9", 77.266, 122.500], ["M9", 77.266, 124.500], ["M9", 77.266, 126.500], ["M9", 72.266, 112.500], ["M9", 72.266, 114.500], ["M9", 72.266, 116.500], ["M9", 72.266, 118.500], ["M9", 72.266, 120.500], ["M9", 72.266, 122.500], ["M9", 72.266, 124.500], ["M9", 72.266, 126.500], ["M9", 67.266, 112.500], ["M9", 67.266, 114.500], ["M9", 67.266, 116.500], ["M9", 67.266, 118.500], ["M9", 67.266, 120.500], ["M9", 67.266, 122.500], ["M9", 67.266, 124.500], ["M9", 67.266, 126.500], ["M9", 127.266, 62.500], ["M9", 127.266, 64.500], ["M9", 127.266, 66.500], ["M9", 127.266, 68.500], ["M9", 127.266, 70.500], ["M9", 127.266, 72.500], ["M9", 127.266, 74.500], ["M9", 127.266, 76.500], ["M9", 122.266, 62.500], ["M9", 122.266, 64.500], ["M9", 122.266, 66.500], ["M9", 122.266, 68.500], ["M9", 122.266, 70.500], ["M9", 122.266, 72.500], ["M9", 122.266, 74.500], ["M9", 122.266, 76.500], ["M9", 117.266, 62.500], ["M9", 117.266, 64.500], ["M9", 117.266, 66.500], ["M9", 117.266, 68.500], ["M9", 117.266, 70.500], ["M9", 117.266, 72.500], ["M9", 117.266, 74.500], ["M9", 117.266, 76.500], ["M9", 127.266, 162.500], ["M9", 127.266, 164.500], ["M9", 127.266, 166.500], ["M9", 127.266, 168.500], ["M9", 127.266, 170.500], ["M9", 127.266, 172.500], ["M9", 127.266, 174.500], ["M9", 127.266, 176.500], ["M9", 122.266, 162.500], ["M9", 122.266, 164.500], ["M9", 122.266, 166.500], ["M9", 122.266, 168.500], ["M9", 122.266, 170.500], ["M9", 122.266, 172.500], ["M9", 122.266, 174.500], ["M9", 122.266, 176.500], ["M9", 117.266, 162.500], ["M9", 117.266, 164.500], ["M9", 117.266, 166.500], ["M9", 117.266, 168.500], ["M9", 117.266, 170.500], ["M9", 117.266, 172.500], ["M9", 117.266, 174.500], ["M9", 117.266, 176.500], ["M9", 177.266, 12.500], ["M9", 177.266, 14.500], ["M9", 177.266, 16.500], ["M9", 177.266, 18.500], ["M9", 177.266, 20.500], ["M9", 177.266, 22.500], ["M9", 177.266, 24.500], ["M9", 177.266, 26.500], ["M9", 172.266, 12.500], ["M9", 172.266, 14.500], ["M9", 172.266, 16.500], ["M9", 172.266, 18.500], ["M9", 172.266, 20.500], ["M9", 172.266, 22.500], ["M9", 172.266, 24.500], ["M9", 172.266, 26.500], ["M9", 167.266, 12.500], ["M9", 167.266, 14.500], ["M9", 167.266, 16.500], ["M9", 167.266, 18.500], ["M9", 167.266, 20.500], ["M9", 167.266, 22.500], ["M9", 167.266, 24.500], ["M9", 167.266, 26.500], ["M9", 177.266, 112.500], ["M9", 177.266, 114.500], ["M9", 177.266, 116.500], ["M9", 177.266, 118.500], ["M9", 177.266, 120.500], ["M9", 177.266, 122.500], ["M9", 177.266, 124.500], ["M9", 177.266, 126.500], ["M9", 172.266, 112.500], ["M9", 172.266, 114.500], ["M9", 172.266, 116.500], ["M9", 172.266, 118.500], ["M9", 172.266, 120.500], ["M9", 172.266, 122.500], ["M9", 172.266, 124.500], ["M9", 172.266, 126.500], ["M9", 167.266, 112.500], ["M9", 167.266, 114.500], ["M9", 167.266, 116.500], ["M9", 167.266, 118.500], ["M9", 167.266, 120.500], ["M9", 167.266, 122.500], ["M9", 167.266, 124.500], ["M9", 167.266, 126.500], ["M9", 227.266, 62.500], ["M9", 227.266, 64.500], ["M9", 227.266, 66.500], ["M9", 227.266, 68.500], ["M9", 227.266, 70.500], ["M9", 227.266, 72.500], ["M9", 227.266, 74.500], ["M9", 227.266, 76.500], ["M9", 222.266, 62.500], ["M9", 222.266, 64.500], ["M9", 222.266, 66.500], ["M9", 222.266, 68.500], ["M9", 222.266, 70.500], ["M9", 222.266, 72.500], ["M9", 222.266, 74.500], ["M9", 222.266, 76.500], ["M9", 217.266, 62.500], ["M9", 217.266, 64.500], ["M9", 217.266, 66.500], ["M9", 217.266, 68.500], ["M9", 217.266, 70.500], ["M9", 217.266, 72.500], ["M9", 217.266, 74.500], ["M9", 217.266, 76.500], ["M9", 227.266, 162.500], ["M9", 227.266, 164.500], ["M9", 227.266, 166.500], ["M9", 227.266, 168.500], ["M9", 227.266, 170.500], ["M9", 227.266, 172.500], ["M9", 227.266, 174.500], ["M9", 227.266, 176.500], ["M9", 222.266, 162.500], ["M9", 222.266, 164.500], ["M9", 222.266, 166.500], ["M9", 222.266, 168.500], ["M9", 222.266, 170.500], ["M9", 222.266, 172.500], ["M9", 222.266, 174.500], ["M9", 222.266, 176.500], ["M9", 217.266, 162.500], ["M9", 217.266, 164.500], ["M9", 217.266, 166.500], ["M9", 217.266, 168.500], ["M9", 217.266, 170.500], ["M9", 217.266, 172.500], ["M9", 217.266, 174.500], ["M9", 217.266, 176.500], ["M9", 277.266, 12.500], ["M9", 277.266, 14.500], ["M9", 277.266, 16.500], ["M9", 277.266, 18.500], ["M9", 277.266, 20.500], ["M9", 277.266, 22.500], ["M9", 277.266, 24.500], ["M9", 277.266, 26.500], ["M9", 272.266, 12.500], ["M9", 272.266, 14.500], ["M9", 272.266, 16.500], ["M9", 272.266, 18.500], ["M9", 272.266, 20.500], ["M9", 272.266, 22.500], ["M9", 272.266, 24.500], ["M9", 272.266, 26.500], ["M9", 267.266, 12.500], ["M9", 267.266, 14.500], ["M9", 267.266, 16.500], ["M9", 267.266, 18.500], ["M9", 267.266, 20.500], ["M9", 267.266, 22.500], ["M9", 267.266, 24.500], ["M9", 267.266, 26.500], ["M9", 277.266, 112.500], ["M9", 277.266, 114.500], ["M9", 277.266, 116.500], ["M9", 277.266, 118.500], ["M9", 277.266, 120.500], ["M9", 277.266, 122.500], ["M9", 277.266, 124.500], ["M9", 277.266, 126.500], ["M9", 272.266, 112.500], ["M9", 272.266, 114.500], ["M9", 272.266, 116.500], ["M9", 272.266, 118.500], ["M9", 272.266, 120.500], ["M9", 272.266, 122.500], ["M9", 272.266, 124.500], ["M9", 272.266, 126.500], ["M9", 267.266, 112.500], ["M9", 267.266, 114.500], ["M9", 267.266, 116.500], ["M9", 267.266, 118.500], ["M9", 267.266, 120.500], ["M9", 267.266, 122.500], ["M9", 267.266, 124.500], ["M9", 267.266, 126.500]]
