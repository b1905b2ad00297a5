# Bump feed points of the supply grid, written by flow/quilotoa_rab/pdn.tcl
# into the build folder and copied here by make sources
[power.sources]
VDD = [
  ["M9", 9.080, 2.080], ["M9", 9.080, 4.080], ["M9", 9.080, 6.080], ["M9", 9.080, 8.080], ["M9", 9.080, 10.080], ["M9", 9.080, 12.080], ["M9", 9.080, 14.080], ["M9", 9.080, 16.080],
  ["M9", 17.080, 2.080], ["M9", 17.080, 4.080], ["M9", 17.080, 6.080], ["M9", 17.080, 8.080], ["M9", 17.080, 10.080], ["M9", 17.080, 12.080], ["M9", 17.080, 14.080], ["M9", 17.080, 16.080],
  ["M9", 49.080, 2.080], ["M9", 49.080, 4.080], ["M9", 49.080, 6.080], ["M9", 49.080, 8.080], ["M9", 49.080, 10.080], ["M9", 49.080, 12.080], ["M9", 49.080, 14.080], ["M9", 49.080, 16.080],
  ["M9", 57.080, 2.080], ["M9", 57.080, 4.080], ["M9", 57.080, 6.080], ["M9", 57.080, 8.080], ["M9", 57.080, 10.080], ["M9", 57.080, 12.080], ["M9", 57.080, 14.080], ["M9", 57.080, 16.080],
  ["M9", 89.080, 2.080], ["M9", 89.080, 4.080], ["M9", 89.080, 6.080], ["M9", 89.080, 8.080], ["M9", 89.080, 10.080], ["M9", 89.080, 12.080], ["M9", 89.080, 14.080], ["M9", 89.080, 16.080],
  ["M9", 97.080, 2.080], ["M9", 97.080, 4.080], ["M9", 97.080, 6.080], ["M9", 97.080, 8.080], ["M9", 97.080, 10.080], ["M9", 97.080, 12.080], ["M9", 97.080, 14.080], ["M9", 97.080, 16.080],
  ["M9", 129.080, 2.080], ["M9", 129.080, 4.080], ["M9", 129.080, 6.080], ["M9", 129.080, 8.080], ["M9", 129.080, 10.080], ["M9", 129.080, 12.080], ["M9", 129.080, 14.080], ["M9", 129.080, 16.080],
  ["M9", 137.080, 2.080], ["M9", 137.080, 4.080], ["M9", 137.080, 6.080], ["M9", 137.080, 8.080], ["M9", 137.080, 10.080], ["M9", 137.080, 12.080], ["M9", 137.080, 14.080], ["M9", 137.080, 16.080],
  ["M9", 169.080, 2.080], ["M9", 169.080, 4.080], ["M9", 169.080, 6.080], ["M9", 169.080, 8.080], ["M9", 169.080, 10.080], ["M9", 169.080, 12.080], ["M9", 169.080, 14.080], ["M9", 169.080, 16.080],
  ["M9", 177.080, 2.080], ["M9", 177.080, 4.080], ["M9", 177.080, 6.080], ["M9", 177.080, 8.080], ["M9", 177.080, 10.080], ["M9", 177.080, 12.080], ["M9", 177.080, 14.080], ["M9", 177.080, 16.080],
  ["M9", 209.080, 2.080], ["M9", 209.080, 4.080], ["M9", 209.080, 6.080], ["M9", 209.080, 8.080], ["M9", 209.080, 10.080], ["M9", 209.080, 12.080], ["M9", 209.080, 14.080], ["M9", 209.080, 16.080],
  ["M9", 217.080, 2.080], ["M9", 217.080, 4.080], ["M9", 217.080, 6.080], ["M9", 217.080, 8.080], ["M9", 217.080, 10.080], ["M9", 217.080, 12.080], ["M9", 217.080, 14.080], ["M9", 217.080, 16.080],
  ["M9", 9.080, 42.080], ["M9", 9.080, 44.080], ["M9", 9.080, 46.080], ["M9", 9.080, 48.080], ["M9", 9.080, 50.080], ["M9", 9.080, 52.080], ["M9", 9.080, 54.080], ["M9", 9.080, 56.080],
  ["M9", 17.080, 42.080], ["M9", 17.080, 44.080], ["M9", 17.080, 46.080], ["M9", 17.080, 48.080], ["M9", 17.080, 50.080], ["M9", 17.080, 52.080], ["M9", 17.080, 54.080], ["M9", 17.080, 56.080],
  ["M9", 49.080, 42.080], ["M9", 49.080, 44.080], ["M9", 49.080, 46.080], ["M9", 49.080, 48.080], ["M9", 49.080, 50.080], ["M9", 49.080, 52.080], ["M9", 49.080, 54.080], ["M9", 49.080, 56.080],
  ["M9", 57.080, 42.080], ["M9", 57.080, 44.080], ["M9", 57.080, 46.080], ["M9", 57.080, 48.080], ["M9", 57.080, 50.080], ["M9", 57.080, 52.080], ["M9", 57.080, 54.080], ["M9", 57.080, 56.080],
  ["M9", 89.080, 42.080], ["M9", 89.080, 44.080], ["M9", 89.080, 46.080], ["M9", 89.080, 48.080], ["M9", 89.080, 50.080], ["M9", 89.080, 52.080], ["M9", 89.080, 54.080], ["M9", 89.080, 56.080],
  ["M9", 97.080, 42.080], ["M9", 97.080, 44.080], ["M9", 97.080, 46.080], ["M9", 97.080, 48.080], ["M9", 97.080, 50.080], ["M9", 97.080, 52.080], ["M9", 97.080, 54.080], ["M9", 97.080, 56.080],
  ["M9", 129.080, 42.080], ["M9", 129.080, 44.080], ["M9", 129.080, 46.080], ["M9", 129.080, 48.080], ["M9", 129.080, 50.080], ["M9", 129.080, 52.080], ["M9", 129.080, 54.080], ["M9", 129.080, 56.080],
  ["M9", 137.080, 42.080], ["M9", 137.080, 44.080], ["M9", 137.080, 46.080], ["M9", 137.080, 48.080], ["M9", 137.080, 50.080], ["M9", 137.080, 52.080], ["M9", 137.080, 54.080], ["M9", 137.080, 56.080],
  ["M9", 169.080, 42.080], ["M9", 169.080, 44.080], ["M9", 169.080, 46.080], ["M9", 169.080, 48.080], ["M9", 169.080, 50.080], ["M9", 169.080, 52.080], ["M9", 169.080, 54.080], ["M9", 169.080, 56.080],
  ["M9", 177.080, 42.080], ["M9", 177.080, 44.080], ["M9", 177.080, 46.080], ["M9", 177.080, 48.080], ["M9", 177.080, 50.080], ["M9", 177.080, 52.080], ["M9", 177.080, 54.080], ["M9", 177.080, 56.080],
  ["M9", 209.080, 42.080], ["M9", 209.080, 44.080], ["M9", 209.080, 46.080], ["M9", 209.080, 48.080], ["M9", 209.080, 50.080], ["M9", 209.080, 52.080], ["M9", 209.080, 54.080], ["M9", 209.080, 56.080],
  ["M9", 217.080, 42.080], ["M9", 217.080, 44.080], ["M9", 217.080, 46.080], ["M9", 217.080, 48.080], ["M9", 217.080, 50.080], ["M9", 217.080, 52.080], ["M9", 217.080, 54.080], ["M9", 217.080, 56.080],
  ["M9", 9.080, 82.080], ["M9", 9.080, 84.080], ["M9", 9.080, 86.080], ["M9", 9.080, 88.080], ["M9", 9.080, 90.080], ["M9", 9.080, 92.080], ["M9", 9.080, 94.080], ["M9", 9.080, 96.080],
  ["M9", 17.080, 82.080], ["M9", 17.080, 84.080], ["M9", 17.080, 86.080], ["M9", 17.080, 88.080], ["M9", 17.080, 90.080], ["M9", 17.080, 92.080], ["M9", 17.080, 94.080], ["M9", 17.080, 96.080],
  ["M9", 49.080, 82.080], ["M9", 49.080, 84.080], ["M9", 49.080, 86.080], ["M9", 49.080, 88.080], ["M9", 49.080, 90.080], ["M9", 49.080, 92.080], ["M9", 49.080, 94.080], ["M9", 49.080, 96.080],
  ["M9", 57.080, 82.080], ["M9", 57.080, 84.080], ["M9", 57.080, 86.080], ["M9", 57.080, 88.080], ["M9", 57.080, 90.080], ["M9", 57.080, 92.080], ["M9", 57.080, 94.080], ["M9", 57.080, 96.080],
  ["M9", 89.080, 82.080], ["M9", 89.080, 84.080], ["M9", 89.080, 86.080], ["M9", 89.080, 88.080], ["M9", 89.080, 90.080], ["M9", 89.080, 92.080], ["M9", 89.080, 94.080], ["M9", 89.080, 96.080],
  ["M9", 97.080, 82.080], ["M9", 97.080, 84.080], ["M9", 97.080, 86.080], ["M9", 97.080, 88.080], ["M9", 97.080, 90.080], ["M9", 97.080, 92.080], ["M9", 97.080, 94.080], ["M9", 97.080, 96.080],
  ["M9", 129.080, 82.080], ["M9", 129.080, 84.080], ["M9", 129.080, 86.080], ["M9", 129.080, 88.080], ["M9", 129.080, 90.080], ["M9", 129.080, 92.080], ["M9", 129.080, 94.080], ["M9", 129.080, 96.080],
  ["M9", 137.080, 82.080], ["M9", 137.080, 84.080], ["M9", 137.080, 86.080], ["M9", 137.080, 88.080], ["M9", 137.080, 90.080], ["M9", 137.080, 92.080], ["M9", 137.080, 94.080], ["M9", 137.080, 96.080],
  ["M9", 169.080, 82.080], ["M9", 169.080, 84.080], ["M9", 169.080, 86.080], ["M9", 169.080, 88.080], ["M9", 169.080, 90.080], ["M9", 169.080, 92.080], ["M9", 169.080, 94.080], ["M9", 169.080, 96.080],
  ["M9", 177.080, 82.080], ["M9", 177.080, 84.080], ["M9", 177.080, 86.080], ["M9", 177.080, 88.080], ["M9", 177.080, 90.080], ["M9", 177.080, 92.080], ["M9", 177.080, 94.080], ["M9", 177.080, 96.080],
  ["M9", 209.080, 82.080], ["M9", 209.080, 84.080], ["M9", 209.080, 86.080], ["M9", 209.080, 88.080], ["M9", 209.080, 90.080], ["M9", 209.080, 92.080], ["M9", 209.080, 94.080], ["M9", 209.080, 96.080],
  ["M9", 217.080, 82.080], ["M9", 217.080, 84.080], ["M9", 217.080, 86.080], ["M9", 217.080, 88.080], ["M9", 217.080, 90.080], ["M9", 217.080, 92.080], ["M9", 217.080, 94.080], ["M9", 217.080, 96.080],
  ["M9", 9.080, 122.080], ["M9", 9.080, 124.080], ["M9", 9.080, 126.080], ["M9", 9.080, 128.080], ["M9", 9.080, 130.080], ["M9", 9.080, 132.080], ["M9", 9.080, 134.080], ["M9", 9.080, 136.080],
  ["M9", 17.080, 122.080], ["M9", 17.080, 124.080], ["M9", 17.080, 126.080], ["M9", 17.080, 128.080], ["M9", 17.080, 130.080], ["M9", 17.080, 132.080], ["M9", 17.080, 134.080], ["M9", 17.080, 136.080],
  ["M9", 49.080, 122.080], ["M9", 49.080, 124.080], ["M9", 49.080, 126.080], ["M9", 49.080, 128.080], ["M9", 49.080, 130.080], ["M9", 49.080, 132.080], ["M9", 49.080, 134.080], ["M9", 49.080, 136.080],
  ["M9", 57.080, 122.080], ["M9", 57.080, 124.080], ["M9", 57.080, 126.080], ["M9", 57.080, 128.080], ["M9", 57.080, 130.080], ["M9", 57.080, 132.080], ["M9", 57.080, 134.080], ["M9", 57.080, 136.080],
  ["M9", 89.080, 122.080], ["M9", 89.080, 124.080], ["M9", 89.080, 126.080], ["M9", 89.080, 128.080], ["M9", 89.080, 130.080], ["M9", 89.080, 132.080], ["M9", 89.080, 134.080], ["M9", 89.080, 136.080],
  ["M9", 97.080, 122.080], ["M9", 97.080, 124.080], ["M9", 97.080, 126.080], ["M9", 97.080, 128.080], ["M9", 97.080, 130.080], ["M9", 97.080, 132.080], ["M9", 97.080, 134.080], ["M9", 97.080, 136.080],
  ["M9", 129.080, 122.080], ["M9", 129.080, 124.080], ["M9", 129.080, 126.080], ["M9", 129.080, 128.080], ["M9", 129.080, 130.080], ["M9", 129.080, 132.080], ["M9", 129.080, 134.080], ["M9", 129.080, 136.080],
  ["M9", 137.080, 122.080], ["M9", 137.080, 124.080], ["M9", 137.080, 126.080], ["M9", 137.080, 128.080], ["M9", 137.080, 130.080], ["M9", 137.080, 132.080], ["M9", 137.080, 134.080], ["M9", 137.080, 136.080],
  ["M9", 169.080, 122.080], ["M9", 169.080, 124.080], ["M9", 169.080, 126.080], ["M9", 169.080, 128.080], ["M9", 169.080, 130.080], ["M9", 169.080, 132.080], ["M9", 169.080, 134.080], ["M9", 169.080, 136.080],
  ["M9", 177.080, 122.080], ["M9", 177.080, 124.080], ["M9", 177.080, 126.080], ["M9", 177.080, 128.080], ["M9", 177.080, 130.080], ["M9", 177.080, 132.080], ["M9", 177.080, 134.080], ["M9", 177.080, 136.080],
  ["M9", 209.080, 122.080], ["M9", 209.080, 124.080], ["M9", 209.080, 126.080], ["M9", 209.080, 128.080], ["M9", 209.080, 130.080], ["M9", 209.080, 132.080], ["M9", 209.080, 134.080], ["M9", 209.080, 136.080],
  ["M9", 217.080, 122.080], ["M9", 217.080, 124.080], ["M9", 217.080, 126.080], ["M9", 217.080, 128.080], ["M9", 217.080, 130.080], ["M9", 217.080, 132.080], ["M9", 217.080, 134.080], ["M9", 217.080, 136.080]
]
VSS = [
  ["M9", 29.080, 22.080], ["M9", 29.080, 24.080], ["M9", 29.080, 26.080], ["M9", 29.080, 28.080], ["M9", 29.080, 30.080], ["M9", 29.080, 32.080], ["M9", 29.080, 34.080], ["M9", 29.080, 36.080],
  ["M9", 37.080, 22.080], ["M9", 37.080, 24.080], ["M9", 37.080, 26.080], ["M9", 37.080, 28.080], ["M9", 37.080, 30.080], ["M9", 37.080, 32.080], ["M9", 37.080, 34.080], ["M9", 37.080, 36.080],
  ["M9", 69.080, 22.080], ["M9", 69.080, 24.080], ["M9", 69.080, 26.080], ["M9", 69.080, 28.080], ["M9", 69.080, 30.080], ["M9", 69.080, 32.080], ["M9", 69.080, 34.080], ["M9", 69.080, 36.080],
  ["M9", 77.080, 22.080], ["M9", 77.080, 24.080], ["M9", 77.080, 26.080], ["M9", 77.080, 28.080], ["M9", 77.080, 30.080], ["M9", 77.080, 32.080], ["M9", 77.080, 34.080], ["M9", 77.080, 36.080],
  ["M9", 109.080, 22.080], ["M9", 109.080, 24.080], ["M9", 109.080, 26.080], ["M9", 109.080, 28.080], ["M9", 109.080, 30.080], ["M9", 109.080, 32.080], ["M9", 109.080, 34.080], ["M9", 109.080, 36.080],
  ["M9", 117.080, 22.080], ["M9", 117.080, 24.080], ["M9", 117.080, 26.080], ["M9", 117.080, 28.080], ["M9", 117.080, 30.080], ["M9", 117.080, 32.080], ["M9", 117.080, 34.080], ["M9", 117.080, 36.080],
  ["M9", 149.080, 22.080], ["M9", 149.080, 24.080], ["M9", 149.080, 26.080], ["M9", 149.080, 28.080], ["M9", 149.080, 30.080], ["M9", 149.080, 32.080], ["M9", 149.080, 34.080], ["M9", 149.080, 36.080],
  ["M9", 157.080, 22.080], ["M9", 157.080, 24.080], ["M9", 157.080, 26.080], ["M9", 157.080, 28.080], ["M9", 157.080, 30.080], ["M9", 157.080, 32.080], ["M9", 157.080, 34.080], ["M9", 157.080, 36.080],
  ["M9", 189.080, 22.080], ["M9", 189.080, 24.080], ["M9", 189.080, 26.080], ["M9", 189.080, 28.080], ["M9", 189.080, 30.080], ["M9", 189.080, 32.080], ["M9", 189.080, 34.080], ["M9", 189.080, 36.080],
  ["M9", 197.080, 22.080], ["M9", 197.080, 24.080], ["M9", 197.080, 26.080], ["M9", 197.080, 28.080], ["M9", 197.080, 30.080], ["M9", 197.080, 32.080], ["M9", 197.080, 34.080], ["M9", 197.080, 36.080],
  ["M9", 29.080, 62.080], ["M9", 29.080, 64.080], ["M9", 29.080, 66.080], ["M9", 29.080, 68.080], ["M9", 29.080, 70.080], ["M9", 29.080, 72.080], ["M9", 29.080, 74.080], ["M9", 29.080, 76.080],
  ["M9", 37.080, 62.080], ["M9", 37.080, 64.080], ["M9", 37.080, 66.080], ["M9", 37.080, 68.080], ["M9", 37.080, 70.080], ["M9", 37.080, 72.080], ["M9", 37.080, 74.080], ["M9", 37.080, 76.080],
  ["M9", 69.080, 62.080], ["M9", 69.080, 64.080], ["M9", 69.080, 66.080], ["M9", 69.080, 68.080], ["M9", 69.080, 70.080], ["M9", 69.080, 72.080], ["M9", 69.080, 74.080], ["M9", 69.080, 76.080],
  ["M9", 77.080, 62.080], ["M9", 77.080, 64.080], ["M9", 77.080, 66.080], ["M9", 77.080, 68.080], ["M9", 77.080, 70.080], ["M9", 77.080, 72.080], ["M9", 77.080, 74.080], ["M9", 77.080, 76.080],
  ["M9", 109.080, 62.080], ["M9", 109.080, 64.080], ["M9", 109.080, 66.080], ["M9", 109.080, 68.080], ["M9", 109.080, 70.080], ["M9", 109.080, 72.080], ["M9", 109.080, 74.080], ["M9", 109.080, 76.080],
  ["M9", 117.080, 62.080], ["M9", 117.080, 64.080], ["M9", 117.080, 66.080], ["M9", 117.080, 68.080], ["M9", 117.080, 70.080], ["M9", 117.080, 72.080], ["M9", 117.080, 74.080], ["M9", 117.080, 76.080],
  ["M9", 149.080, 62.080], ["M9", 149.080, 64.080], ["M9", 149.080, 66.080], ["M9", 149.080, 68.080], ["M9", 149.080, 70.080], ["M9", 149.080, 72.080], ["M9", 149.080, 74.080], ["M9", 149.080, 76.080],
  ["M9", 157.080, 62.080], ["M9", 157.080, 64.080], ["M9", 157.080, 66.080], ["M9", 157.080, 68.080], ["M9", 157.080, 70.080], ["M9", 157.080, 72.080], ["M9", 157.080, 74.080], ["M9", 157.080, 76.080],
  ["M9", 189.080, 62.080], ["M9", 189.080, 64.080], ["M9", 189.080, 66.080], ["M9", 189.080, 68.080], ["M9", 189.080, 70.080], ["M9", 189.080, 72.080], ["M9", 189.080, 74.080], ["M9", 189.080, 76.080],
  ["M9", 197.080, 62.080], ["M9", 197.080, 64.080], ["M9", 197.080, 66.080], ["M9", 197.080, 68.080], ["M9", 197.080, 70.080], ["M9", 197.080, 72.080], ["M9", 197.080, 74.080], ["M9", 197.080, 76.080],
  ["M9", 29.080, 102.080], ["M9", 29.080, 104.080], ["M9", 29.080, 106.080], ["M9", 29.080, 108.080], ["M9", 29.080, 110.080], ["M9", 29.080, 112.080], ["M9", 29.080, 114.080], ["M9", 29.080, 116.080],
  ["M9", 37.080, 102.080], ["M9", 37.080, 104.080], ["M9", 37.080, 106.080], ["M9", 37.080, 108.080], ["M9", 37.080, 110.080], ["M9", 37.080, 112.080], ["M9", 37.080, 114.080], ["M9", 37.080, 116.080],
  ["M9", 69.080, 102.080], ["M9", 69.080, 104.080], ["M9", 69.080, 106.080], ["M9", 69.080, 108.080], ["M9", 69.080, 110.080], ["M9", 69.080, 112.080], ["M9", 69.080, 114.080], ["M9", 69.080, 116.080],
  ["M9", 77.080, 102.080], ["M9", 77.080, 104.080], ["M9", 77.080, 106.080], ["M9", 77.080, 108.080], ["M9", 77.080, 110.080], ["M9", 77.080, 112.080], ["M9", 77.080, 114.080], ["M9", 77.080, 116.080],
  ["M9", 109.080, 102.080], ["M9", 109.080, 104.080], ["M9", 109.080, 106.080], ["M9", 109.080, 108.080], ["M9", 109.080, 110.080], ["M9", 109.080, 112.080], ["M9", 109.080, 114.080], ["M9", 109.080, 116.080],
  ["M9", 117.080, 102.080], ["M9", 117.080, 104.080], ["M9", 117.080, 106.080], ["M9", 117.080, 108.080], ["M9", 117.080, 110.080], ["M9", 117.080, 112.080], ["M9", 117.080, 114.080], ["M9", 117.080, 116.080],
  ["M9", 149.080, 102.080], ["M9", 149.080, 104.080], ["M9", 149.080, 106.080], ["M9", 149.080, 108.080], ["M9", 149.080, 110.080], ["M9", 149.080, 112.080], ["M9", 149.080, 114.080], ["M9", 149.080, 116.080],
  ["M9", 157.080, 102.080], ["M9", 157.080, 104.080], ["M9", 157.080, 106.080], ["M9", 157.080, 108.080], ["M9", 157.080, 110.080], ["M9", 157.080, 112.080], ["M9", 157.080, 114.080], ["M9", 157.080, 116.080],
  ["M9", 189.080, 102.080], ["M9", 189.080, 104.080], ["M9", 189.080, 106.080], ["M9", 189.080, 108.080], ["M9", 189.080, 110.080], ["M9", 189.080, 112.080], ["M9", 189.080, 114.080], ["M9", 189.080, 116.080],
  ["M9", 197.080, 102.080], ["M9", 197.080, 104.080], ["M9", 197.080, 106.080], ["M9", 197.080, 108.080], ["M9", 197.080, 110.080], ["M9", 197.080, 112.080], ["M9", 197.080, 114.080], ["M9", 197.080, 116.080],
  ["M9", 29.080, 142.080], ["M9", 29.080, 144.080], ["M9", 29.080, 146.080], ["M9", 29.080, 148.080], ["M9", 29.080, 150.080], ["M9", 29.080, 152.080], ["M9", 29.080, 154.080], ["M9", 29.080, 156.080],
  ["M9", 37.080, 142.080], ["M9", 37.080, 144.080], ["M9", 37.080, 146.080], ["M9", 37.080, 148.080], ["M9", 37.080, 150.080], ["M9", 37.080, 152.080], ["M9", 37.080, 154.080], ["M9", 37.080, 156.080],
  ["M9", 69.080, 142.080], ["M9", 69.080, 144.080], ["M9", 69.080, 146.080], ["M9", 69.080, 148.080], ["M9", 69.080, 150.080], ["M9", 69.080, 152.080], ["M9", 69.080, 154.080], ["M9", 69.080, 156.080],
  ["M9", 77.080, 142.080], ["M9", 77.080, 144.080], ["M9", 77.080, 146.080], ["M9", 77.080, 148.080], ["M9", 77.080, 150.080], ["M9", 77.080, 152.080], ["M9", 77.080, 154.080], ["M9", 77.080, 156.080],
  ["M9", 109.080, 142.080], ["M9", 109.080, 144.080], ["M9", 109.080, 146.080], ["M9", 109.080, 148.080], ["M9", 109.080, 150.080], ["M9", 109.080, 152.080], ["M9", 109.080, 154.080], ["M9", 109.080, 156.080],
  ["M9", 117.080, 142.080], ["M9", 117.080, 144.080], ["M9", 117.080, 146.080], ["M9", 117.080, 148.080], ["M9", 117.080, 150.080], ["M9", 117.080, 152.080], ["M9", 117.080, 154.080], ["M9", 117.080, 156.080],
  ["M9", 149.080, 142.080], ["M9", 149.080, 144.080], ["M9", 149.080, 146.080], ["M9", 149.080, 148.080], ["M9", 149.080, 150.080], ["M9", 149.080, 152.080], ["M9", 149.080, 154.080], ["M9", 149.080, 156.080],
  ["M9", 157.080, 142.080], ["M9", 157.080, 144.080], ["M9", 157.080, 146.080], ["M9", 157.080, 148.080], ["M9", 157.080, 150.080], ["M9", 157.080, 152.080], ["M9", 157.080, 154.080], ["M9", 157.080, 156.080],
  ["M9", 189.080, 142.080], ["M9", 189.080, 144.080], ["M9", 189.080, 146.080], ["M9", 189.080, 148.080], ["M9", 189.080, 150.080], ["M9", 189.080, 152.080], ["M9", 189.080, 154.080], ["M9", 189.080, 156.080],
  ["M9", 197.080, 142.080], ["M9", 197.080, 144.080], ["M9", 197.080, 146.080], ["M9", 197.080, 148.080], ["M9", 197.080, 150.080], ["M9", 197.080, 152.080], ["M9", 197.080, 154.080], ["M9", 197.080, 156.080]
]
