# Written by flow/pangolin/feeds.tcl from the top's M9 straps.
[power]
sources.VDD = [
    ["M9", 175.000, 17.000],
    ["M9", 175.000, 21.000],
    ["M9", 175.000, 25.000],
    ["M9", 175.000, 29.000],
    ["M9", 175.000, 33.000],
    ["M9", 175.000, 67.000],
    ["M9", 175.000, 71.000],
    ["M9", 175.000, 75.000],
    ["M9", 175.000, 79.000],
    ["M9", 175.000, 83.000],
    ["M9", 175.000, 117.000],
    ["M9", 175.000, 121.000],
    ["M9", 175.000, 125.000],
    ["M9", 175.000, 129.000],
    ["M9", 175.000, 133.000],
    ["M9", 175.000, 167.000],
    ["M9", 175.000, 171.000],
    ["M9", 175.000, 175.000],
    ["M9", 175.000, 179.000],
    ["M9", 175.000, 183.000],
    ["M9", 175.000, 217.000],
    ["M9", 175.000, 221.000],
    ["M9", 175.000, 225.000],
    ["M9", 175.000, 229.000],
    ["M9", 175.000, 233.000],
    ["M9", 175.000, 267.000],
    ["M9", 175.000, 271.000],
    ["M9", 175.000, 275.000],
    ["M9", 175.000, 279.000],
    ["M9", 175.000, 283.000],
    ["M9", 175.000, 317.000],
    ["M9", 175.000, 321.000],
    ["M9", 175.000, 325.000],
    ["M9", 175.000, 329.000],
    ["M9", 175.000, 333.000],
    ["M9", 175.000, 367.000],
    ["M9", 175.000, 371.000],
    ["M9", 175.000, 375.000],
    ["M9", 175.000, 379.000],
    ["M9", 175.000, 383.000],
    ["M9", 175.000, 417.000],
    ["M9", 175.000, 421.000],
    ["M9", 175.000, 425.000],
    ["M9", 175.000, 429.000],
    ["M9", 175.000, 433.000],
    ["M9", 125.000, 17.000],
    ["M9", 125.000, 21.000],
    ["M9", 125.000, 25.000],
    ["M9", 125.000, 29.000],
    ["M9", 125.000, 33.000],
    ["M9", 125.000, 67.000],
    ["M9", 125.000, 71.000],
    ["M9", 125.000, 75.000],
    ["M9", 125.000, 79.000],
    ["M9", 125.000, 83.000],
    ["M9", 125.000, 117.000],
    ["M9", 125.000, 121.000],
    ["M9", 125.000, 125.000],
    ["M9", 125.000, 129.000],
    ["M9", 125.000, 133.000],
    ["M9", 125.000, 167.000],
    ["M9", 125.000, 171.000],
    ["M9", 125.000, 175.000],
    ["M9", 125.000, 179.000],
    ["M9", 125.000, 183.000],
    ["M9", 125.000, 217.000],
    ["M9", 125.000, 221.000],
    ["M9", 125.000, 225.000],
    ["M9", 125.000, 229.000],
    ["M9", 125.000, 233.000],
    ["M9", 125.000, 267.000],
    ["M9", 125.000, 271.000],
    ["M9", 125.000, 275.000],
    ["M9", 125.000, 279.000],
    ["M9", 125.000, 283.000],
    ["M9", 125.000, 317.000],
    ["M9", 125.000, 321.000],
    ["M9", 125.000, 325.000],
    ["M9", 125.000, 329.000],
    ["M9", 125.000, 333.000],
    ["M9", 125.000, 367.000],
    ["M9", 125.000, 371.000],
    ["M9", 125.000, 375.000],
    ["M9", 125.000, 379.000],
    ["M9", 125.000, 383.000],
    ["M9", 125.000, 417.000],
    ["M9", 125.000, 421.000],
    ["M9", 125.000, 425.000],
    ["M9", 125.000, 429.000],
    ["M9", 125.000, 433.000],
    ["M9", 75.000, 17.000],
    ["M9", 75.000, 21.000],
    ["M9", 75.000, 25.000],
    ["M9", 75.000, 29.000],
    ["M9", 75.000, 33.000],
    ["M9", 75.000, 67.000],
    ["M9", 75.000, 71.000],
    ["M9", 75.000, 75.000],
    ["M9", 75.000, 79.000],
    ["M9", 75.000, 83.000],
    ["M9", 75.000, 117.000],
    ["M9", 75.000, 121.000],
    ["M9", 75.000, 125.000],
    ["M9", 75.000, 129.000],
    ["M9", 75.000, 133.000],
    ["M9", 75.000, 167.000],
    ["M9", 75.000, 171.000],
    ["M9", 75.000, 175.000],
    ["M9", 75.000, 179.000],
    ["M9", 75.000, 183.000],
    ["M9", 75.000, 217.000],
    ["M9", 75.000, 221.000],
    ["M9", 75.000, 225.000],
    ["M9", 75.000, 229.000],
    ["M9", 75.000, 233.000],
    ["M9", 75.000, 267.000],
    ["M9", 75.000, 271.000],
    ["M9", 75.000, 275.000],
    ["M9", 75.000, 279.000],
    ["M9", 75.000, 283.000],
    ["M9", 75.000, 317.000],
    ["M9", 75.000, 321.000],
    ["M9", 75.000, 325.000],
    ["M9", 75.000, 329.000],
    ["M9", 75.000, 333.000],
    ["M9", 75.000, 367.000],
    ["M9", 75.000, 371.000],
    ["M9", 75.000, 375.000],
    ["M9", 75.000, 379.000],
    ["M9", 75.000, 383.000],
    ["M9", 75.000, 417.000],
    ["M9", 75.000, 421.000],
    ["M9", 75.000, 425.000],
    ["M9", 75.000, 429.000],
    ["M9", 75.000, 433.000],
    ["M9", 25.000, 17.000],
    ["M9", 25.000, 21.000],
    ["M9", 25.000, 25.000],
    ["M9", 25.000, 29.000],
    ["M9", 25.000, 33.000],
    ["M9", 25.000, 67.000],
    ["M9", 25.000, 71.000],
    ["M9", 25.000, 75.000],
    ["M9", 25.000, 79.000],
    ["M9", 25.000, 83.000],
    ["M9", 25.000, 117.000],
    ["M9", 25.000, 121.000],
    ["M9", 25.000, 125.000],
    ["M9", 25.000, 129.000],
    ["M9", 25.000, 133.000],
    ["M9", 25.000, 167.000],
    ["M9", 25.000, 171.000],
    ["M9", 25.000, 175.000],
    ["M9", 25.000, 179.000],
    ["M9", 25.000, 183.000],
    ["M9", 25.000, 217.000],
    ["M9", 25.000, 221.000],
    ["M9", 25.000, 225.000],
    ["M9", 25.000, 229.000],
    ["M9", 25.000, 233.000],
    ["M9", 25.000, 267.000],
    ["M9", 25.000, 271.000],
    ["M9", 25.000, 275.000],
    ["M9", 25.000, 279.000],
    ["M9", 25.000, 283.000],
    ["M9", 25.000, 317.000],
    ["M9", 25.000, 321.000],
    ["M9", 25.000, 325.000],
    ["M9", 25.000, 329.000],
    ["M9", 25.000, 333.000],
    ["M9", 25.000, 367.000],
    ["M9", 25.000, 371.000],
    ["M9", 25.000, 375.000],
    ["M9", 25.000, 379.000],
    ["M9", 25.000, 383.000],
    ["M9", 25.000, 417.000],
    ["M9", 25.000, 421.000],
    ["M9", 25.000, 425.000],
    ["M9", 25.000, 429.000],
    ["M9", 25.000, 433.000],
]
sources.VSS = [
    ["M9", 200.000, 42.000],
    ["M9", 200.000, 46.000],
    ["M9", 200.000, 50.000],
    ["M9", 200.000, 54.000],
    ["M9", 200.000, 58.000],
    ["M9", 200.000, 92.000],
    ["M9", 200.000, 96.000],
    ["M9", 200.000, 100.000],
    ["M9", 200.000, 104.000],
    ["M9", 200.000, 108.000],
    ["M9", 200.000, 142.000],
    ["M9", 200.000, 146.000],
    ["M9", 200.000, 150.000],
    ["M9", 200.000, 154.000],
    ["M9", 200.000, 158.000],
    ["M9", 200.000, 192.000],
    ["M9", 200.000, 196.000],
    ["M9", 200.000, 200.000],
    ["M9", 200.000, 204.000],
    ["M9", 200.000, 208.000],
    ["M9", 200.000, 242.000],
    ["M9", 200.000, 246.000],
    ["M9", 200.000, 250.000],
    ["M9", 200.000, 254.000],
    ["M9", 200.000, 258.000],
    ["M9", 200.000, 292.000],
    ["M9", 200.000, 296.000],
    ["M9", 200.000, 300.000],
    ["M9", 200.000, 304.000],
    ["M9", 200.000, 308.000],
    ["M9", 200.000, 342.000],
    ["M9", 200.000, 346.000],
    ["M9", 200.000, 350.000],
    ["M9", 200.000, 354.000],
    ["M9", 200.000, 358.000],
    ["M9", 200.000, 392.000],
    ["M9", 200.000, 396.000],
    ["M9", 200.000, 400.000],
    ["M9", 200.000, 404.000],
    ["M9", 200.000, 408.000],
    ["M9", 150.000, 42.000],
    ["M9", 150.000, 46.000],
    ["M9", 150.000, 50.000],
    ["M9", 150.000, 54.000],
    ["M9", 150.000, 58.000],
    ["M9", 150.000, 92.000],
    ["M9", 150.000, 96.000],
    ["M9", 150.000, 100.000],
    ["M9", 150.000, 104.000],
    ["M9", 150.000, 108.000],
    ["M9", 150.000, 142.000],
    ["M9", 150.000, 146.000],
    ["M9", 150.000, 150.000],
    ["M9", 150.000, 154.000],
    ["M9", 150.000, 158.000],
    ["M9", 150.000, 192.000],
    ["M9", 150.000, 196.000],
    ["M9", 150.000, 200.000],
    ["M9", 150.000, 204.000],
    ["M9", 150.000, 208.000],
    ["M9", 150.000, 242.000],
    ["M9", 150.000, 246.000],
    ["M9", 150.000, 250.000],
    ["M9", 150.000, 254.000],
    ["M9", 150.000, 258.000],
    ["M9", 150.000, 292.000],
    ["M9", 150.000, 296.000],
    ["M9", 150.000, 300.000],
    ["M9", 150.000, 304.000],
    ["M9", 150.000, 308.000],
    ["M9", 150.000, 342.000],
    ["M9", 150.000, 346.000],
    ["M9", 150.000, 350.000],
    ["M9", 150.000, 354.000],
    ["M9", 150.000, 358.000],
    ["M9", 150.000, 392.000],
    ["M9", 150.000, 396.000],
    ["M9", 150.000, 400.000],
    ["M9", 150.000, 404.000],
    ["M9", 150.000, 408.000],
    ["M9", 100.000, 42.000],
    ["M9", 100.000, 46.000],
    ["M9", 100.000, 50.000],
    ["M9", 100.000, 54.000],
    ["M9", 100.000, 58.000],
    ["M9", 100.000, 92.000],
    ["M9", 100.000, 96.000],
    ["M9", 100.000, 100.000],
    ["M9", 100.000, 104.000],
    ["M9", 100.000, 108.000],
    ["M9", 100.000, 142.000],
    ["M9", 100.000, 146.000],
    ["M9", 100.000, 150.000],
    ["M9", 100.000, 154.000],
    ["M9", 100.000, 158.000],
    ["M9", 100.000, 192.000],
    ["M9", 100.000, 196.000],
    ["M9", 100.000, 200.000],
    ["M9", 100.000, 204.000],
    ["M9", 100.000, 208.000],
    ["M9", 100.000, 242.000],
    ["M9", 100.000, 246.000],
    ["M9", 100.000, 250.000],
    ["M9", 100.000, 254.000],
    ["M9", 100.000, 258.000],
    ["M9", 100.000, 292.000],
    ["M9", 100.000, 296.000],
    ["M9", 100.000, 300.000],
    ["M9", 100.000, 304.000],
    ["M9", 100.000, 308.000],
    ["M9", 100.000, 342.000],
    ["M9", 100.000, 346.000],
    ["M9", 100.000, 350.000],
    ["M9", 100.000, 354.000],
    ["M9", 100.000, 358.000],
    ["M9", 100.000, 392.000],
    ["M9", 100.000, 396.000],
    ["M9", 100.000, 400.000],
    ["M9", 100.000, 404.000],
    ["M9", 100.000, 408.000],
    ["M9", 50.000, 42.000],
    ["M9", 50.000, 46.000],
    ["M9", 50.000, 50.000],
    ["M9", 50.000, 54.000],
    ["M9", 50.000, 58.000],
    ["M9", 50.000, 92.000],
    ["M9", 50.000, 96.000],
    ["M9", 50.000, 100.000],
    ["M9", 50.000, 104.000],
    ["M9", 50.000, 108.000],
    ["M9", 50.000, 142.000],
    ["M9", 50.000, 146.000],
    ["M9", 50.000, 150.000],
    ["M9", 50.000, 154.000],
    ["M9", 50.000, 158.000],
    ["M9", 50.000, 192.000],
    ["M9", 50.000, 196.000],
    ["M9", 50.000, 200.000],
    ["M9", 50.000, 204.000],
    ["M9", 50.000, 208.000],
    ["M9", 50.000, 242.000],
    ["M9", 50.000, 246.000],
    ["M9", 50.000, 250.000],
    ["M9", 50.000, 254.000],
    ["M9", 50.000, 258.000],
    ["M9", 50.000, 292.000],
    ["M9", 50.000, 296.000],
    ["M9", 50.000, 300.000],
    ["M9", 50.000, 304.000],
    ["M9", 50.000, 308.000],
    ["M9", 50.000, 342.000],
    ["M9", 50.000, 346.000],
    ["M9", 50.000, 350.000],
    ["M9", 50.000, 354.000],
    ["M9", 50.000, 358.000],
    ["M9", 50.000, 392.000],
    ["M9", 50.000, 396.000],
    ["M9", 50.000, 400.000],
    ["M9", 50.000, 404.000],
    ["M9", 50.000, 408.000],
]
