# ==============================================================================
# ucm_slice.sources.toml: IR feed points, written by power_sources.py
# ==============================================================================

[power.sources]
VDD = [
  ["M7", 5.072, 12.160],
  ["M7", 5.072, 32.160],
  ["M7", 5.072, 52.160],
  ["M7", 5.072, 72.160],
  ["M7", 5.072, 92.160],
  ["M7", 5.072, 112.160],
  ["M7", 5.072, 132.160],
  ["M7", 5.072, 152.160],
  ["M7", 5.072, 172.160],
  ["M7", 5.072, 192.160],
  ["M7", 5.072, 212.160],
  ["M7", 15.888, 12.160],
  ["M7", 15.888, 32.160],
  ["M7", 15.888, 52.160],
  ["M7", 15.888, 72.160],
  ["M7", 15.888, 92.160],
  ["M7", 15.888, 112.160],
  ["M7", 15.888, 132.160],
  ["M7", 15.888, 152.160],
  ["M7", 15.888, 172.160],
  ["M7", 15.888, 192.160],
  ["M7", 15.888, 212.160],
  ["M7", 26.704, 12.160],
  ["M7", 26.704, 32.160],
  ["M7", 26.704, 52.160],
  ["M7", 26.704, 72.160],
  ["M7", 26.704, 92.160],
  ["M7", 26.704, 112.160],
  ["M7", 26.704, 132.160],
  ["M7", 26.704, 152.160],
  ["M7", 26.704, 172.160],
  ["M7", 26.704, 192.160],
  ["M7", 26.704, 212.160],
  ["M7", 63.888, 12.160],
  ["M7", 63.888, 32.160],
  ["M7", 63.888, 52.160],
  ["M7", 63.888, 72.160],
  ["M7", 63.888, 92.160],
  ["M7", 63.888, 112.160],
  ["M7", 63.888, 132.160],
  ["M7", 63.888, 152.160],
  ["M7", 63.888, 172.160],
  ["M7", 63.888, 192.160],
  ["M7", 63.888, 212.160],
  ["M7", 74.704, 12.160],
  ["M7", 74.704, 32.160],
  ["M7", 74.704, 52.160],
  ["M7", 74.704, 72.160],
  ["M7", 74.704, 92.160],
  ["M7", 74.704, 112.160],
  ["M7", 74.704, 132.160],
  ["M7", 74.704, 152.160],
  ["M7", 74.704, 172.160],
  ["M7", 74.704, 192.160],
  ["M7", 74.704, 212.160],
  ["M7", 85.520, 12.160],
  ["M7", 85.520, 32.160],
  ["M7", 85.520, 52.160],
  ["M7", 85.520, 72.160],
  ["M7", 85.520, 92.160],
  ["M7", 85.520, 112.160],
  ["M7", 85.520, 132.160],
  ["M7", 85.520, 152.160],
  ["M7", 85.520, 172.160],
  ["M7", 85.520, 192.160],
  ["M7", 85.520, 212.160],
  ["M7", 96.336, 12.160],
  ["M7", 96.336, 32.160],
  ["M7", 96.336, 52.160],
  ["M7", 96.336, 72.160],
  ["M7", 96.336, 92.160],
  ["M7", 96.336, 112.160],
  ["M7", 96.336, 132.160],
  ["M7", 96.336, 152.160],
  ["M7", 96.336, 172.160],
  ["M7", 96.336, 192.160],
  ["M7", 96.336, 212.160],
  ["M7", 107.152, 12.160],
  ["M7", 107.152, 32.160],
  ["M7", 107.152, 52.160],
  ["M7", 107.152, 72.160],
  ["M7", 107.152, 92.160],
  ["M7", 107.152, 112.160],
  ["M7", 107.152, 132.160],
  ["M7", 107.152, 152.160],
  ["M7", 107.152, 172.160],
  ["M7", 107.152, 192.160],
  ["M7", 107.152, 212.160],
  ["M7", 117.968, 12.160],
  ["M7", 117.968, 32.160],
  ["M7", 117.968, 52.160],
  ["M7", 117.968, 72.160],
  ["M7", 117.968, 92.160],
  ["M7", 117.968, 112.160],
  ["M7", 117.968, 132.160],
  ["M7", 117.968, 152.160],
  ["M7", 117.968, 172.160],
  ["M7", 117.968, 192.160],
  ["M7", 117.968, 212.160],
  ["M7", 152.144, 12.160],
  ["M7", 152.144, 32.160],
  ["M7", 152.144, 52.160],
  ["M7", 152.144, 72.160],
  ["M7", 152.144, 92.160],
  ["M7", 152.144, 112.160],
  ["M7", 152.144, 132.160],
  ["M7", 152.144, 152.160],
  ["M7", 152.144, 172.160],
  ["M7", 152.144, 192.160],
  ["M7", 152.144, 212.160],
  ["M7", 162.960, 12.160],
  ["M7", 162.960, 32.160],
  ["M7", 162.960, 52.160],
  ["M7", 162.960, 72.160],
  ["M7", 162.960, 92.160],
  ["M7", 162.960, 112.160],
  ["M7", 162.960, 132.160],
  ["M7", 162.960, 152.160],
  ["M7", 162.960, 172.160],
  ["M7", 162.960, 192.160],
  ["M7", 162.960, 212.160],
  ["M7", 173.776, 12.160],
  ["M7", 173.776, 32.160],
  ["M7", 173.776, 52.160],
  ["M7", 173.776, 72.160],
  ["M7", 173.776, 92.160],
  ["M7", 173.776, 112.160],
  ["M7", 173.776, 132.160],
  ["M7", 173.776, 152.160],
  ["M7", 173.776, 172.160],
  ["M7", 173.776, 192.160],
  ["M7", 173.776, 212.160],
  ["M7", 184.592, 12.160],
  ["M7", 184.592, 32.160],
  ["M7", 184.592, 52.160],
  ["M7", 184.592, 72.160],
  ["M7", 184.592, 92.160],
  ["M7", 184.592, 112.160],
  ["M7", 184.592, 132.160],
  ["M7", 184.592, 152.160],
  ["M7", 184.592, 172.160],
  ["M7", 184.592, 192.160],
  ["M7", 184.592, 212.160],
  ["M7", 195.408, 12.160],
  ["M7", 195.408, 32.160],
  ["M7", 195.408, 52.160],
  ["M7", 195.408, 72.160],
  ["M7", 195.408, 92.160],
  ["M7", 195.408, 112.160],
  ["M7", 195.408, 132.160],
  ["M7", 195.408, 152.160],
  ["M7", 195.408, 172.160],
  ["M7", 195.408, 192.160],
  ["M7", 195.408, 212.160],
  ["M7", 206.224, 12.160],
  ["M7", 206.224, 32.160],
  ["M7", 206.224, 52.160],
  ["M7", 206.224, 72.160],
  ["M7", 206.224, 92.160],
  ["M7", 206.224, 112.160],
  ["M7", 206.224, 132.160],
  ["M7", 206.224, 152.160],
  ["M7", 206.224, 172.160],
  ["M7", 206.224, 192.160],
  ["M7", 206.224, 212.160],
  ["M7", 240.336, 12.160],
  ["M7", 240.336, 32.160],
  ["M7", 240.336, 52.160],
  ["M7", 240.336, 72.160],
  ["M7", 240.336, 92.160],
  ["M7", 240.336, 112.160],
  ["M7", 240.336, 132.160],
  ["M7", 240.336, 152.160],
  ["M7", 240.336, 172.160],
  ["M7", 240.336, 192.160],
  ["M7", 240.336, 212.160],
  ["M7", 251.152, 12.160],
  ["M7", 251.152, 32.160],
  ["M7", 251.152, 52.160],
  ["M7", 251.152, 72.160],
  ["M7", 251.152, 92.160],
  ["M7", 251.152, 112.160],
  ["M7", 251.152, 132.160],
  ["M7", 251.152, 152.160],
  ["M7", 251.152, 172.160],
  ["M7", 251.152, 192.160],
  ["M7", 251.152, 212.160],
  ["M7", 261.968, 12.160],
  ["M7", 261.968, 32.160],
  ["M7", 261.968, 52.160],
  ["M7", 261.968, 72.160],
  ["M7", 261.968, 92.160],
  ["M7", 261.968, 112.160],
  ["M7", 261.968, 132.160],
  ["M7", 261.968, 152.160],
  ["M7", 261.968, 172.160],
  ["M7", 261.968, 192.160],
  ["M7", 261.968, 212.160],
  ["M7", 272.784, 12.160],
  ["M7", 272.784, 32.160],
  ["M7", 272.784, 52.160],
  ["M7", 272.784, 72.160],
  ["M7", 272.784, 92.160],
  ["M7", 272.784, 112.160],
  ["M7", 272.784, 132.160],
  ["M7", 272.784, 152.160],
  ["M7", 272.784, 172.160],
  ["M7", 272.784, 192.160],
  ["M7", 272.784, 212.160],
  ["M7", 283.600, 12.160],
  ["M7", 283.600, 32.160],
  ["M7", 283.600, 52.160],
  ["M7", 283.600, 72.160],
  ["M7", 283.600, 92.160],
  ["M7", 283.600, 112.160],
  ["M7", 283.600, 132.160],
  ["M7", 283.600, 152.160],
  ["M7", 283.600, 172.160],
  ["M7", 283.600, 192.160],
  ["M7", 283.600, 212.160],
  ["M7", 294.416, 12.160],
  ["M7", 294.416, 32.160],
  ["M7", 294.416, 52.160],
  ["M7", 294.416, 72.160],
  ["M7", 294.416, 92.160],
  ["M7", 294.416, 112.160],
  ["M7", 294.416, 132.160],
  ["M7", 294.416, 152.160],
  ["M7", 294.416, 172.160],
  ["M7", 294.416, 192.160],
  ["M7", 294.416, 212.160],
  ["M7", 328.592, 12.160],
  ["M7", 328.592, 32.160],
  ["M7", 328.592, 52.160],
  ["M7", 328.592, 72.160],
  ["M7", 328.592, 92.160],
  ["M7", 328.592, 112.160],
  ["M7", 328.592, 132.160],
  ["M7", 328.592, 152.160],
  ["M7", 328.592, 172.160],
  ["M7", 328.592, 192.160],
  ["M7", 328.592, 212.160],
  ["M7", 339.408, 12.160],
  ["M7", 339.408, 32.160],
  ["M7", 339.408, 52.160],
  ["M7", 339.408, 72.160],
  ["M7", 339.408, 92.160],
  ["M7", 339.408, 112.160],
  ["M7", 339.408, 132.160],
  ["M7", 339.408, 152.160],
  ["M7", 339.408, 172.160],
  ["M7", 339.408, 192.160],
  ["M7", 339.408, 212.160],
  ["M7", 350.224, 12.160],
  ["M7", 350.224, 32.160],
  ["M7", 350.224, 52.160],
  ["M7", 350.224, 72.160],
  ["M7", 350.224, 92.160],
  ["M7", 350.224, 112.160],
  ["M7", 350.224, 132.160],
  ["M7", 350.224, 152.160],
  ["M7", 350.224, 172.160],
  ["M7", 350.224, 192.160],
  ["M7", 350.224, 212.160],
]
VSS = [
  ["M7", 3.408, 12.160],
  ["M7", 3.408, 32.160],
  ["M7", 3.408, 52.160],
  ["M7", 3.408, 72.160],
  ["M7", 3.408, 92.160],
  ["M7", 3.408, 112.160],
  ["M7", 3.408, 132.160],
  ["M7", 3.408, 152.160],
  ["M7", 3.408, 172.160],
  ["M7", 3.408, 192.160],
  ["M7", 3.408, 212.160],
  ["M7", 14.224, 12.160],
  ["M7", 14.224, 32.160],
  ["M7", 14.224, 52.160],
  ["M7", 14.224, 72.160],
  ["M7", 14.224, 92.160],
  ["M7", 14.224, 112.160],
  ["M7", 14.224, 132.160],
  ["M7", 14.224, 152.160],
  ["M7", 14.224, 172.160],
  ["M7", 14.224, 192.160],
  ["M7", 14.224, 212.160],
  ["M7", 25.040, 12.160],
  ["M7", 25.040, 32.160],
  ["M7", 25.040, 52.160],
  ["M7", 25.040, 72.160],
  ["M7", 25.040, 92.160],
  ["M7", 25.040, 112.160],
  ["M7", 25.040, 132.160],
  ["M7", 25.040, 152.160],
  ["M7", 25.040, 172.160],
  ["M7", 25.040, 192.160],
  ["M7", 25.040, 212.160],
  ["M7", 62.224, 12.160],
  ["M7", 62.224, 32.160],
  ["M7", 62.224, 52.160],
  ["M7", 62.224, 72.160],
  ["M7", 62.224, 92.160],
  ["M7", 62.224, 112.160],
  ["M7", 62.224, 132.160],
  ["M7", 62.224, 152.160],
  ["M7", 62.224, 172.160],
  ["M7", 62.224, 192.160],
  ["M7", 62.224, 212.160],
  ["M7", 73.040, 12.160],
  ["M7", 73.040, 32.160],
  ["M7", 73.040, 52.160],
  ["M7", 73.040, 72.160],
  ["M7", 73.040, 92.160],
  ["M7", 73.040, 112.160],
  ["M7", 73.040, 132.160],
  ["M7", 73.040, 152.160],
  ["M7", 73.040, 172.160],
  ["M7", 73.040, 192.160],
  ["M7", 73.040, 212.160],
  ["M7", 83.856, 12.160],
  ["M7", 83.856, 32.160],
  ["M7", 83.856, 52.160],
  ["M7", 83.856, 72.160],
  ["M7", 83.856, 92.160],
  ["M7", 83.856, 112.160],
  ["M7", 83.856, 132.160],
  ["M7", 83.856, 152.160],
  ["M7", 83.856, 172.160],
  ["M7", 83.856, 192.160],
  ["M7", 83.856, 212.160],
  ["M7", 94.672, 12.160],
  ["M7", 94.672, 32.160],
  ["M7", 94.672, 52.160],
  ["M7", 94.672, 72.160],
  ["M7", 94.672, 92.160],
  ["M7", 94.672, 112.160],
  ["M7", 94.672, 132.160],
  ["M7", 94.672, 152.160],
  ["M7", 94.672, 172.160],
  ["M7", 94.672, 192.160],
  ["M7", 94.672, 212.160],
  ["M7", 105.488, 12.160],
  ["M7", 105.488, 32.160],
  ["M7", 105.488, 52.160],
  ["M7", 105.488, 72.160],
  ["M7", 105.488, 92.160],
  ["M7", 105.488, 112.160],
  ["M7", 105.488, 132.160],
  ["M7", 105.488, 152.160],
  ["M7", 105.488, 172.160],
  ["M7", 105.488, 192.160],
  ["M7", 105.488, 212.160],
  ["M7", 116.304, 12.160],
  ["M7", 116.304, 32.160],
  ["M7", 116.304, 52.160],
  ["M7", 116.304, 72.160],
  ["M7", 116.304, 92.160],
  ["M7", 116.304, 112.160],
  ["M7", 116.304, 132.160],
  ["M7", 116.304, 152.160],
  ["M7", 116.304, 172.160],
  ["M7", 116.304, 192.160],
  ["M7", 116.304, 212.160],
  ["M7", 150.480, 12.160],
  ["M7", 150.480, 32.160],
  ["M7", 150.480, 52.160],
  ["M7", 150.480, 72.160],
  ["M7", 150.480, 92.160],
  ["M7", 150.480, 112.160],
  ["M7", 150.480, 132.160],
  ["M7", 150.480, 152.160],
  ["M7", 150.480, 172.160],
  ["M7", 150.480, 192.160],
  ["M7", 150.480, 212.160],
  ["M7", 161.296, 12.160],
  ["M7", 161.296, 32.160],
  ["M7", 161.296, 52.160],
  ["M7", 161.296, 72.160],
  ["M7", 161.296, 92.160],
  ["M7", 161.296, 112.160],
  ["M7", 161.296, 132.160],
  ["M7", 161.296, 152.160],
  ["M7", 161.296, 172.160],
  ["M7", 161.296, 192.160],
  ["M7", 161.296, 212.160],
  ["M7", 172.112, 12.160],
  ["M7", 172.112, 32.160],
  ["M7", 172.112, 52.160],
  ["M7", 172.112, 72.160],
  ["M7", 172.112, 92.160],
  ["M7", 172.112, 112.160],
  ["M7", 172.112, 132.160],
  ["M7", 172.112, 152.160],
  ["M7", 172.112, 172.160],
  ["M7", 172.112, 192.160],
  ["M7", 172.112, 212.160],
  ["M7", 182.928, 12.160],
  ["M7", 182.928, 32.160],
  ["M7", 182.928, 52.160],
  ["M7", 182.928, 72.160],
  ["M7", 182.928, 92.160],
  ["M7", 182.928, 112.160],
  ["M7", 182.928, 132.160],
  ["M7", 182.928, 152.160],
  ["M7", 182.928, 172.160],
  ["M7", 182.928, 192.160],
  ["M7", 182.928, 212.160],
  ["M7", 193.744, 12.160],
  ["M7", 193.744, 32.160],
  ["M7", 193.744, 52.160],
  ["M7", 193.744, 72.160],
  ["M7", 193.744, 92.160],
  ["M7", 193.744, 112.160],
  ["M7", 193.744, 132.160],
  ["M7", 193.744, 152.160],
  ["M7", 193.744, 172.160],
  ["M7", 193.744, 192.160],
  ["M7", 193.744, 212.160],
  ["M7", 204.560, 12.160],
  ["M7", 204.560, 32.160],
  ["M7", 204.560, 52.160],
  ["M7", 204.560, 72.160],
  ["M7", 204.560, 92.160],
  ["M7", 204.560, 112.160],
  ["M7", 204.560, 132.160],
  ["M7", 204.560, 152.160],
  ["M7", 204.560, 172.160],
  ["M7", 204.560, 192.160],
  ["M7", 204.560, 212.160],
  ["M7", 238.672, 12.160],
  ["M7", 238.672, 32.160],
  ["M7", 238.672, 52.160],
  ["M7", 238.672, 72.160],
  ["M7", 238.672, 92.160],
  ["M7", 238.672, 112.160],
  ["M7", 238.672, 132.160],
  ["M7", 238.672, 152.160],
  ["M7", 238.672, 172.160],
  ["M7", 238.672, 192.160],
  ["M7", 238.672, 212.160],
  ["M7", 249.488, 12.160],
  ["M7", 249.488, 32.160],
  ["M7", 249.488, 52.160],
  ["M7", 249.488, 72.160],
  ["M7", 249.488, 92.160],
  ["M7", 249.488, 112.160],
  ["M7", 249.488, 132.160],
  ["M7", 249.488, 152.160],
  ["M7", 249.488, 172.160],
  ["M7", 249.488, 192.160],
  ["M7", 249.488, 212.160],
  ["M7", 260.304, 12.160],
  ["M7", 260.304, 32.160],
  ["M7", 260.304, 52.160],
  ["M7", 260.304, 72.160],
  ["M7", 260.304, 92.160],
  ["M7", 260.304, 112.160],
  ["M7", 260.304, 132.160],
  ["M7", 260.304, 152.160],
  ["M7", 260.304, 172.160],
  ["M7", 260.304, 192.160],
  ["M7", 260.304, 212.160],
  ["M7", 271.120, 12.160],
  ["M7", 271.120, 32.160],
  ["M7", 271.120, 52.160],
  ["M7", 271.120, 72.160],
  ["M7", 271.120, 92.160],
  ["M7", 271.120, 112.160],
  ["M7", 271.120, 132.160],
  ["M7", 271.120, 152.160],
  ["M7", 271.120, 172.160],
  ["M7", 271.120, 192.160],
  ["M7", 271.120, 212.160],
  ["M7", 281.936, 12.160],
  ["M7", 281.936, 32.160],
  ["M7", 281.936, 52.160],
  ["M7", 281.936, 72.160],
  ["M7", 281.936, 92.160],
  ["M7", 281.936, 112.160],
  ["M7", 281.936, 132.160],
  ["M7", 281.936, 152.160],
  ["M7", 281.936, 172.160],
  ["M7", 281.936, 192.160],
  ["M7", 281.936, 212.160],
  ["M7", 292.752, 12.160],
  ["M7", 292.752, 32.160],
  ["M7", 292.752, 52.160],
  ["M7", 292.752, 72.160],
  ["M7", 292.752, 92.160],
  ["M7", 292.752, 112.160],
  ["M7", 292.752, 132.160],
  ["M7", 292.752, 152.160],
  ["M7", 292.752, 172.160],
  ["M7", 292.752, 192.160],
  ["M7", 292.752, 212.160],
  ["M7", 326.928, 12.160],
  ["M7", 326.928, 32.160],
  ["M7", 326.928, 52.160],
  ["M7", 326.928, 72.160],
  ["M7", 326.928, 92.160],
  ["M7", 326.928, 112.160],
  ["M7", 326.928, 132.160],
  ["M7", 326.928, 152.160],
  ["M7", 326.928, 172.160],
  ["M7", 326.928, 192.160],
  ["M7", 326.928, 212.160],
  ["M7", 337.744, 12.160],
  ["M7", 337.744, 32.160],
  ["M7", 337.744, 52.160],
  ["M7", 337.744, 72.160],
  ["M7", 337.744, 92.160],
  ["M7", 337.744, 112.160],
  ["M7", 337.744, 132.160],
  ["M7", 337.744, 152.160],
  ["M7", 337.744, 172.160],
  ["M7", 337.744, 192.160],
  ["M7", 337.744, 212.160],
  ["M7", 348.560, 12.160],
  ["M7", 348.560, 32.160],
  ["M7", 348.560, 52.160],
  ["M7", 348.560, 72.160],
  ["M7", 348.560, 92.160],
  ["M7", 348.560, 112.160],
  ["M7", 348.560, 132.160],
  ["M7", 348.560, 152.160],
  ["M7", 348.560, 172.160],
  ["M7", 348.560, 192.160],
  ["M7", 348.560, 212.160],
]
