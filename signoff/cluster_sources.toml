[power.sources]
VDD = [
  ["M9", 37.880, 14.620],
  ["M9", 37.880, 17.820],
  ["M9", 37.880, 21.020],
  ["M9", 37.880, 24.220],
  ["M9", 37.880, 27.420],
  ["M9", 31.480, 14.620],
  ["M9", 31.480, 17.820],
  ["M9", 31.480, 21.020],
  ["M9", 31.480, 24.220],
  ["M9", 31.480, 27.420],
  ["M9", 140.280, 14.620],
  ["M9", 140.280, 17.820],
  ["M9", 140.280, 21.020],
  ["M9", 140.280, 24.220],
  ["M9", 140.280, 27.420],
  ["M9", 133.880, 14.620],
  ["M9", 133.880, 17.820],
  ["M9", 133.880, 21.020],
  ["M9", 133.880, 24.220],
  ["M9", 133.880, 27.420],
  ["M9", 127.480, 14.620],
  ["M9", 127.480, 17.820],
  ["M9", 127.480, 21.020],
  ["M9", 127.480, 24.220],
  ["M9", 127.480, 27.420],
  ["M9", 236.280, 14.620],
  ["M9", 236.280, 17.820],
  ["M9", 236.280, 21.020],
  ["M9", 236.280, 24.220],
  ["M9", 236.280, 27.420],
  ["M9", 229.880, 14.620],
  ["M9", 229.880, 17.820],
  ["M9", 229.880, 21.020],
  ["M9", 229.880, 24.220],
  ["M9", 229.880, 27.420],
  ["M9", 338.680, 14.620],
  ["M9", 338.680, 17.820],
  ["M9", 338.680, 21.020],
  ["M9", 338.680, 24.220],
  ["M9", 338.680, 27.420],
  ["M9", 332.280, 14.620],
  ["M9", 332.280, 17.820],
  ["M9", 332.280, 21.020],
  ["M9", 332.280, 24.220],
  ["M9", 332.280, 27.420],
  ["M9", 325.880, 14.620],
  ["M9", 325.880, 17.820],
  ["M9", 325.880, 21.020],
  ["M9", 325.880, 24.220],
  ["M9", 325.880, 27.420],
  ["M9", 441.080, 14.620],
  ["M9", 441.080, 17.820],
  ["M9", 441.080, 21.020],
  ["M9", 441.080, 24.220],
  ["M9", 441.080, 27.420],
  ["M9", 434.680, 14.620],
  ["M9", 434.680, 17.820],
  ["M9", 434.680, 21.020],
  ["M9", 434.680, 24.220],
  ["M9", 434.680, 27.420],
  ["M9", 428.280, 14.620],
  ["M9", 428.280, 17.820],
  ["M9", 428.280, 21.020],
  ["M9", 428.280, 24.220],
  ["M9", 428.280, 27.420],
  ["M9", 89.080, 64.620],
  ["M9", 89.080, 67.820],
  ["M9", 89.080, 71.020],
  ["M9", 89.080, 74.220],
  ["M9", 89.080, 77.420],
  ["M9", 82.680, 64.620],
  ["M9", 82.680, 67.820],
  ["M9", 82.680, 71.020],
  ["M9", 82.680, 74.220],
  ["M9", 82.680, 77.420],
  ["M9", 76.280, 64.620],
  ["M9", 76.280, 67.820],
  ["M9", 76.280, 71.020],
  ["M9", 76.280, 74.220],
  ["M9", 76.280, 77.420],
  ["M9", 185.080, 64.620],
  ["M9", 185.080, 67.820],
  ["M9", 185.080, 71.020],
  ["M9", 185.080, 74.220],
  ["M9", 185.080, 77.420],
  ["M9", 178.680, 64.620],
  ["M9", 178.680, 67.820],
  ["M9", 178.680, 71.020],
  ["M9", 178.680, 74.220],
  ["M9", 178.680, 77.420],
  ["M9", 287.480, 64.620],
  ["M9", 287.480, 67.820],
  ["M9", 287.480, 71.020],
  ["M9", 287.480, 74.220],
  ["M9", 287.480, 77.420],
  ["M9", 281.080, 64.620],
  ["M9", 281.080, 67.820],
  ["M9", 281.080, 71.020],
  ["M9", 281.080, 74.220],
  ["M9", 281.080, 77.420],
  ["M9", 389.880, 64.620],
  ["M9", 389.880, 67.820],
  ["M9", 389.880, 71.020],
  ["M9", 389.880, 74.220],
  ["M9", 389.880, 77.420],
  ["M9", 383.480, 64.620],
  ["M9", 383.480, 67.820],
  ["M9", 383.480, 71.020],
  ["M9", 383.480, 74.220],
  ["M9", 383.480, 77.420],
  ["M9", 377.080, 64.620],
  ["M9", 377.080, 67.820],
  ["M9", 377.080, 71.020],
  ["M9", 377.080, 74.220],
  ["M9", 377.080, 77.420],
  ["M9", 485.880, 64.620],
  ["M9", 485.880, 67.820],
  ["M9", 485.880, 71.020],
  ["M9", 485.880, 74.220],
  ["M9", 485.880, 77.420],
  ["M9", 479.480, 64.620],
  ["M9", 479.480, 67.820],
  ["M9", 479.480, 71.020],
  ["M9", 479.480, 74.220],
  ["M9", 479.480, 77.420],
  ["M9", 37.880, 114.620],
  ["M9", 37.880, 117.820],
  ["M9", 37.880, 121.020],
  ["M9", 37.880, 124.220],
  ["M9", 37.880, 127.420],
  ["M9", 31.480, 114.620],
  ["M9", 31.480, 117.820],
  ["M9", 31.480, 121.020],
  ["M9", 31.480, 124.220],
  ["M9", 31.480, 127.420],
  ["M9", 140.280, 114.620],
  ["M9", 140.280, 117.820],
  ["M9", 140.280, 121.020],
  ["M9", 140.280, 124.220],
  ["M9", 140.280, 127.420],
  ["M9", 133.880, 114.620],
  ["M9", 133.880, 117.820],
  ["M9", 133.880, 121.020],
  ["M9", 133.880, 124.220],
  ["M9", 133.880, 127.420],
  ["M9", 127.480, 114.620],
  ["M9", 127.480, 117.820],
  ["M9", 127.480, 121.020],
  ["M9", 127.480, 124.220],
  ["M9", 127.480, 127.420],
  ["M9", 236.280, 114.620],
  ["M9", 236.280, 117.820],
  ["M9", 236.280, 121.020],
  ["M9", 236.280, 124.220],
  ["M9", 236.280, 127.420],
  ["M9", 229.880, 114.620],
  ["M9", 229.880, 117.820],
  ["M9", 229.880, 121.020],
  ["M9", 229.880, 124.220],
  ["M9", 229.880, 127.420],
  ["M9", 338.680, 114.620],
  ["M9", 338.680, 117.820],
  ["M9", 338.680, 121.020],
  ["M9", 338.680, 124.220],
  ["M9", 338.680, 127.420],
  ["M9", 332.280, 114.620],
  ["M9", 332.280, 117.820],
  ["M9", 332.280, 121.020],
  ["M9", 332.280, 124.220],
  ["M9", 332.280, 127.420],
  ["M9", 325.880, 114.620],
  ["M9", 325.880, 117.820],
  ["M9", 325.880, 121.020],
  ["M9", 325.880, 124.220],
  ["M9", 325.880, 127.420],
  ["M9", 441.080, 114.620],
  ["M9", 441.080, 117.820],
  ["M9", 441.080, 121.020],
  ["M9", 441.080, 124.220],
  ["M9", 441.080, 127.420],
  ["M9", 434.680, 114.620],
  ["M9", 434.680, 117.820],
  ["M9", 434.680, 121.020],
  ["M9", 434.680, 124.220],
  ["M9", 434.680, 127.420],
  ["M9", 428.280, 114.620],
  ["M9", 428.280, 117.820],
  ["M9", 428.280, 121.020],
  ["M9", 428.280, 124.220],
  ["M9", 428.280, 127.420],
  ["M9", 89.080, 164.620],
  ["M9", 89.080, 167.820],
  ["M9", 89.080, 171.020],
  ["M9", 89.080, 174.220],
  ["M9", 89.080, 177.420],
  ["M9", 82.680, 164.620],
  ["M9", 82.680, 167.820],
  ["M9", 82.680, 171.020],
  ["M9", 82.680, 174.220],
  ["M9", 82.680, 177.420],
  ["M9", 76.280, 164.620],
  ["M9", 76.280, 167.820],
  ["M9", 76.280, 171.020],
  ["M9", 76.280, 174.220],
  ["M9", 76.280, 177.420],
  ["M9", 185.080, 164.620],
  ["M9", 185.080, 167.820],
  ["M9", 185.080, 171.020],
  ["M9", 185.080, 174.220],
  ["M9", 185.080, 177.420],
  ["M9", 178.680, 164.620],
  ["M9", 178.680, 167.820],
  ["M9", 178.680, 171.020],
  ["M9", 178.680, 174.220],
  ["M9", 178.680, 177.420],
  ["M9", 287.480, 164.620],
  ["M9", 287.480, 167.820],
  ["M9", 287.480, 171.020],
  ["M9", 287.480, 174.220],
  ["M9", 287.480, 177.420],
  ["M9", 281.080, 164.620],
  ["M9", 281.080, 167.820],
  ["M9", 281.080, 171.020],
  ["M9", 281.080, 174.220],
  ["M9", 281.080, 177.420],
  ["M9", 389.880, 164.620],
  ["M9", 389.880, 167.820],
  ["M9", 389.880, 171.020],
  ["M9", 389.880, 174.220],
  ["M9", 389.880, 177.420],
  ["M9", 383.480, 164.620],
  ["M9", 383.480, 167.820],
  ["M9", 383.480, 171.020],
  ["M9", 383.480, 174.220],
  ["M9", 383.480, 177.420],
  ["M9", 377.080, 164.620],
  ["M9", 377.080, 167.820],
  ["M9", 377.080, 171.020],
  ["M9", 377.080, 174.220],
  ["M9", 377.080, 177.420],
  ["M9", 485.880, 164.620],
  ["M9", 485.880, 167.820],
  ["M9", 485.880, 171.020],
  ["M9", 485.880, 174.220],
  ["M9", 485.880, 177.420],
  ["M9", 479.480, 164.620],
  ["M9", 479.480, 167.820],
  ["M9", 479.480, 171.020],
  ["M9", 479.480, 174.220],
  ["M9", 479.480, 177.420],
  ["M9", 37.880, 214.620],
  ["M9", 37.880, 217.820],
  ["M9", 37.880, 221.020],
  ["M9", 37.880, 224.220],
  ["M9", 37.880, 227.420],
  ["M9", 31.480, 214.620],
  ["M9", 31.480, 217.820],
  ["M9", 31.480, 221.020],
  ["M9", 31.480, 224.220],
  ["M9", 31.480, 227.420],
  ["M9", 140.280, 214.620],
  ["M9", 140.280, 217.820],
  ["M9", 140.280, 221.020],
  ["M9", 140.280, 224.220],
  ["M9", 140.280, 227.420],
  ["M9", 133.880, 214.620],
  ["M9", 133.880, 217.820],
  ["M9", 133.880, 221.020],
  ["M9", 133.880, 224.220],
  ["M9", 133.880, 227.420],
  ["M9", 127.480, 214.620],
  ["M9", 127.480, 217.820],
  ["M9", 127.480, 221.020],
  ["M9", 127.480, 224.220],
  ["M9", 127.480, 227.420],
  ["M9", 236.280, 214.620],
  ["M9", 236.280, 217.820],
  ["M9", 236.280, 221.020],
  ["M9", 236.280, 224.220],
  ["M9", 236.280, 227.420],
  ["M9", 229.880, 214.620],
  ["M9", 229.880, 217.820],
  ["M9", 229.880, 221.020],
  ["M9", 229.880, 224.220],
  ["M9", 229.880, 227.420],
  ["M9", 338.680, 214.620],
  ["M9", 338.680, 217.820],
  ["M9", 338.680, 221.020],
  ["M9", 338.680, 224.220],
  ["M9", 338.680, 227.420],
  ["M9", 332.280, 214.620],
  ["M9", 332.280, 217.820],
  ["M9", 332.280, 221.020],
  ["M9", 332.280, 224.220],
  ["M9", 332.280, 227.420],
  ["M9", 325.880, 214.620],
  ["M9", 325.880, 217.820],
  ["M9", 325.880, 221.020],
  ["M9", 325.880, 224.220],
  ["M9", 325.880, 227.420],
  ["M9", 441.080, 214.620],
  ["M9", 441.080, 217.820],
  ["M9", 441.080, 221.020],
  ["M9", 441.080, 224.220],
  ["M9", 441.080, 227.420],
  ["M9", 434.680, 214.620],
  ["M9", 434.680, 217.820],
  ["M9", 434.680, 221.020],
  ["M9", 434.680, 224.220],
  ["M9", 434.680, 227.420],
  ["M9", 428.280, 214.620],
  ["M9", 428.280, 217.820],
  ["M9", 428.280, 221.020],
  ["M9", 428.280, 224.220],
  ["M9", 428.280, 227.420],
  ["M9", 89.080, 264.620],
  ["M9", 89.080, 267.820],
  ["M9", 89.080, 271.020],
  ["M9", 89.080, 274.220],
  ["M9", 89.080, 277.420],
  ["M9", 82.680, 264.620],
  ["M9", 82.680, 267.820],
  ["M9", 82.680, 271.020],
  ["M9", 82.680, 274.220],
  ["M9", 82.680, 277.420],
  ["M9", 76.280, 264.620],
  ["M9", 76.280, 267.820],
  ["M9", 76.280, 271.020],
  ["M9", 76.280, 274.220],
  ["M9", 76.280, 277.420],
  ["M9", 185.080, 264.620],
  ["M9", 185.080, 267.820],
  ["M9", 185.080, 271.020],
  ["M9", 185.080, 274.220],
  ["M9", 185.080, 277.420],
  ["M9", 178.680, 264.620],
  ["M9", 178.680, 267.820],
  ["M9", 178.680, 271.020],
  ["M9", 178.680, 274.220],
  ["M9", 178.680, 277.420],
  ["M9", 287.480, 264.620],
  ["M9", 287.480, 267.820],
  ["M9", 287.480, 271.020],
  ["M9", 287.480, 274.220],
  ["M9", 287.480, 277.420],
  ["M9", 281.080, 264.620],
  ["M9", 281.080, 267.820],
  ["M9", 281.080, 271.020],
  ["M9", 281.080, 274.220],
  ["M9", 281.080, 277.420],
  ["M9", 389.880, 264.620],
  ["M9", 389.880, 267.820],
  ["M9", 389.880, 271.020],
  ["M9", 389.880, 274.220],
  ["M9", 389.880, 277.420],
  ["M9", 383.480, 264.620],
  ["M9", 383.480, 267.820],
  ["M9", 383.480, 271.020],
  ["M9", 383.480, 274.220],
  ["M9", 383.480, 277.420],
  ["M9", 377.080, 264.620],
  ["M9", 377.080, 267.820],
  ["M9", 377.080, 271.020],
  ["M9", 377.080, 274.220],
  ["M9", 377.080, 277.420],
  ["M9", 485.880, 264.620],
  ["M9", 485.880, 267.820],
  ["M9", 485.880, 271.020],
  ["M9", 485.880, 274.220],
  ["M9", 485.880, 277.420],
  ["M9", 479.480, 264.620],
  ["M9", 479.480, 267.820],
  ["M9", 479.480, 271.020],
  ["M9", 479.480, 274.220],
  ["M9", 479.480, 277.420],
  ["M9", 37.880, 314.620],
  ["M9", 37.880, 317.820],
  ["M9", 37.880, 321.020],
  ["M9", 37.880, 324.220],
  ["M9", 37.880, 327.420],
  ["M9", 31.480, 314.620],
  ["M9", 31.480, 317.820],
  ["M9", 31.480, 321.020],
  ["M9", 31.480, 324.220],
  ["M9", 31.480, 327.420],
  ["M9", 140.280, 314.620],
  ["M9", 140.280, 317.820],
  ["M9", 140.280, 321.020],
  ["M9", 140.280, 324.220],
  ["M9", 140.280, 327.420],
  ["M9", 133.880, 314.620],
  ["M9", 133.880, 317.820],
  ["M9", 133.880, 321.020],
  ["M9", 133.880, 324.220],
  ["M9", 133.880, 327.420],
  ["M9", 127.480, 314.620],
  ["M9", 127.480, 317.820],
  ["M9", 127.480, 321.020],
  ["M9", 127.480, 324.220],
  ["M9", 127.480, 327.420],
  ["M9", 236.280, 314.620],
  ["M9", 236.280, 317.820],
  ["M9", 236.280, 321.020],
  ["M9", 236.280, 324.220],
  ["M9", 236.280, 327.420],
  ["M9", 229.880, 314.620],
  ["M9", 229.880, 317.820],
  ["M9", 229.880, 321.020],
  ["M9", 229.880, 324.220],
  ["M9", 229.880, 327.420],
  ["M9", 338.680, 314.620],
  ["M9", 338.680, 317.820],
  ["M9", 338.680, 321.020],
  ["M9", 338.680, 324.220],
  ["M9", 338.680, 327.420],
  ["M9", 332.280, 314.620],
  ["M9", 332.280, 317.820],
  ["M9", 332.280, 321.020],
  ["M9", 332.280, 324.220],
  ["M9", 332.280, 327.420],
  ["M9", 325.880, 314.620],
  ["M9", 325.880, 317.820],
  ["M9", 325.880, 321.020],
  ["M9", 325.880, 324.220],
  ["M9", 325.880, 327.420],
  ["M9", 441.080, 314.620],
  ["M9", 441.080, 317.820],
  ["M9", 441.080, 321.020],
  ["M9", 441.080, 324.220],
  ["M9", 441.080, 327.420],
  ["M9", 434.680, 314.620],
  ["M9", 434.680, 317.820],
  ["M9", 434.680, 321.020],
  ["M9", 434.680, 324.220],
  ["M9", 434.680, 327.420],
  ["M9", 428.280, 314.620],
  ["M9", 428.280, 317.820],
  ["M9", 428.280, 321.020],
  ["M9", 428.280, 324.220],
  ["M9", 428.280, 327.420],
  ["M9", 89.080, 364.620],
  ["M9", 89.080, 367.820],
  ["M9", 89.080, 371.020],
  ["M9", 89.080, 374.220],
  ["M9", 89.080, 377.420],
  ["M9", 82.680, 364.620],
  ["M9", 82.680, 367.820],
  ["M9", 82.680, 371.020],
  ["M9", 82.680, 374.220],
  ["M9", 82.680, 377.420],
  ["M9", 76.280, 364.620],
  ["M9", 76.280, 367.820],
  ["M9", 76.280, 371.020],
  ["M9", 76.280, 374.220],
  ["M9", 76.280, 377.420],
  ["M9", 185.080, 364.620],
  ["M9", 185.080, 367.820],
  ["M9", 185.080, 371.020],
  ["M9", 185.080, 374.220],
  ["M9", 185.080, 377.420],
  ["M9", 178.680, 364.620],
  ["M9", 178.680, 367.820],
  ["M9", 178.680, 371.020],
  ["M9", 178.680, 374.220],
  ["M9", 178.680, 377.420],
  ["M9", 287.480, 364.620],
  ["M9", 287.480, 367.820],
  ["M9", 287.480, 371.020],
  ["M9", 287.480, 374.220],
  ["M9", 287.480, 377.420],
  ["M9", 281.080, 364.620],
  ["M9", 281.080, 367.820],
  ["M9", 281.080, 371.020],
  ["M9", 281.080, 374.220],
  ["M9", 281.080, 377.420],
  ["M9", 389.880, 364.620],
  ["M9", 389.880, 367.820],
  ["M9", 389.880, 371.020],
  ["M9", 389.880, 374.220],
  ["M9", 389.880, 377.420],
  ["M9", 383.480, 364.620],
  ["M9", 383.480, 367.820],
  ["M9", 383.480, 371.020],
  ["M9", 383.480, 374.220],
  ["M9", 383.480, 377.420],
  ["M9", 377.080, 364.620],
  ["M9", 377.080, 367.820],
  ["M9", 377.080, 371.020],
  ["M9", 377.080, 374.220],
  ["M9", 377.080, 377.420],
  ["M9", 485.880, 364.620],
  ["M9", 485.880, 367.820],
  ["M9", 485.880, 371.020],
  ["M9", 485.880, 374.220],
  ["M9", 485.880, 377.420],
  ["M9", 479.480, 364.620],
  ["M9", 479.480, 367.820],
  ["M9", 479.480, 371.020],
  ["M9", 479.480, 374.220],
  ["M9", 479.480, 377.420],
]
VSS = [
  ["M9", 85.880, 14.620],
  ["M9", 85.880, 17.820],
  ["M9", 85.880, 21.020],
  ["M9", 85.880, 24.220],
  ["M9", 85.880, 27.420],
  ["M9", 79.480, 14.620],
  ["M9", 79.480, 17.820],
  ["M9", 79.480, 21.020],
  ["M9", 79.480, 24.220],
  ["M9", 79.480, 27.420],
  ["M9", 188.280, 14.620],
  ["M9", 188.280, 17.820],
  ["M9", 188.280, 21.020],
  ["M9", 188.280, 24.220],
  ["M9", 188.280, 27.420],
  ["M9", 181.880, 14.620],
  ["M9", 181.880, 17.820],
  ["M9", 181.880, 21.020],
  ["M9", 181.880, 24.220],
  ["M9", 181.880, 27.420],
  ["M9", 175.480, 14.620],
  ["M9", 175.480, 17.820],
  ["M9", 175.480, 21.020],
  ["M9", 175.480, 24.220],
  ["M9", 175.480, 27.420],
  ["M9", 290.680, 14.620],
  ["M9", 290.680, 17.820],
  ["M9", 290.680, 21.020],
  ["M9", 290.680, 24.220],
  ["M9", 290.680, 27.420],
  ["M9", 284.280, 14.620],
  ["M9", 284.280, 17.820],
  ["M9", 284.280, 21.020],
  ["M9", 284.280, 24.220],
  ["M9", 284.280, 27.420],
  ["M9", 277.880, 14.620],
  ["M9", 277.880, 17.820],
  ["M9", 277.880, 21.020],
  ["M9", 277.880, 24.220],
  ["M9", 277.880, 27.420],
  ["M9", 386.680, 14.620],
  ["M9", 386.680, 17.820],
  ["M9", 386.680, 21.020],
  ["M9", 386.680, 24.220],
  ["M9", 386.680, 27.420],
  ["M9", 380.280, 14.620],
  ["M9", 380.280, 17.820],
  ["M9", 380.280, 21.020],
  ["M9", 380.280, 24.220],
  ["M9", 380.280, 27.420],
  ["M9", 489.080, 14.620],
  ["M9", 489.080, 17.820],
  ["M9", 489.080, 21.020],
  ["M9", 489.080, 24.220],
  ["M9", 489.080, 27.420],
  ["M9", 482.680, 14.620],
  ["M9", 482.680, 17.820],
  ["M9", 482.680, 21.020],
  ["M9", 482.680, 24.220],
  ["M9", 482.680, 27.420],
  ["M9", 476.280, 14.620],
  ["M9", 476.280, 17.820],
  ["M9", 476.280, 21.020],
  ["M9", 476.280, 24.220],
  ["M9", 476.280, 27.420],
  ["M9", 41.080, 64.620],
  ["M9", 41.080, 67.820],
  ["M9", 41.080, 71.020],
  ["M9", 41.080, 74.220],
  ["M9", 41.080, 77.420],
  ["M9", 34.680, 64.620],
  ["M9", 34.680, 67.820],
  ["M9", 34.680, 71.020],
  ["M9", 34.680, 74.220],
  ["M9", 34.680, 77.420],
  ["M9", 28.280, 64.620],
  ["M9", 28.280, 67.820],
  ["M9", 28.280, 71.020],
  ["M9", 28.280, 74.220],
  ["M9", 28.280, 77.420],
  ["M9", 137.080, 64.620],
  ["M9", 137.080, 67.820],
  ["M9", 137.080, 71.020],
  ["M9", 137.080, 74.220],
  ["M9", 137.080, 77.420],
  ["M9", 130.680, 64.620],
  ["M9", 130.680, 67.820],
  ["M9", 130.680, 71.020],
  ["M9", 130.680, 74.220],
  ["M9", 130.680, 77.420],
  ["M9", 239.480, 64.620],
  ["M9", 239.480, 67.820],
  ["M9", 239.480, 71.020],
  ["M9", 239.480, 74.220],
  ["M9", 239.480, 77.420],
  ["M9", 233.080, 64.620],
  ["M9", 233.080, 67.820],
  ["M9", 233.080, 71.020],
  ["M9", 233.080, 74.220],
  ["M9", 233.080, 77.420],
  ["M9", 226.680, 64.620],
  ["M9", 226.680, 67.820],
  ["M9", 226.680, 71.020],
  ["M9", 226.680, 74.220],
  ["M9", 226.680, 77.420],
  ["M9", 335.480, 64.620],
  ["M9", 335.480, 67.820],
  ["M9", 335.480, 71.020],
  ["M9", 335.480, 74.220],
  ["M9", 335.480, 77.420],
  ["M9", 329.080, 64.620],
  ["M9", 329.080, 67.820],
  ["M9", 329.080, 71.020],
  ["M9", 329.080, 74.220],
  ["M9", 329.080, 77.420],
  ["M9", 437.880, 64.620],
  ["M9", 437.880, 67.820],
  ["M9", 437.880, 71.020],
  ["M9", 437.880, 74.220],
  ["M9", 437.880, 77.420],
  ["M9", 431.480, 64.620],
  ["M9", 431.480, 67.820],
  ["M9", 431.480, 71.020],
  ["M9", 431.480, 74.220],
  ["M9", 431.480, 77.420],
  ["M9", 85.880, 114.620],
  ["M9", 85.880, 117.820],
  ["M9", 85.880, 121.020],
  ["M9", 85.880, 124.220],
  ["M9", 85.880, 127.420],
  ["M9", 79.480, 114.620],
  ["M9", 79.480, 117.820],
  ["M9", 79.480, 121.020],
  ["M9", 79.480, 124.220],
  ["M9", 79.480, 127.420],
  ["M9", 188.280, 114.620],
  ["M9", 188.280, 117.820],
  ["M9", 188.280, 121.020],
  ["M9", 188.280, 124.220],
  ["M9", 188.280, 127.420],
  ["M9", 181.880, 114.620],
  ["M9", 181.880, 117.820],
  ["M9", 181.880, 121.020],
  ["M9", 181.880, 124.220],
  ["M9", 181.880, 127.420],
  ["M9", 175.480, 114.620],
  ["M9", 175.480, 117.820],
  ["M9", 175.480, 121.020],
  ["M9", 175.480, 124.220],
  ["M9", 175.480, 127.420],
  ["M9", 290.680, 114.620],
  ["M9", 290.680, 117.820],
  ["M9", 290.680, 121.020],
  ["M9", 290.680, 124.220],
  ["M9", 290.680, 127.420],
  ["M9", 284.280, 114.620],
  ["M9", 284.280, 117.820],
  ["M9", 284.280, 121.020],
  ["M9", 284.280, 124.220],
  ["M9", 284.280, 127.420],
  ["M9", 277.880, 114.620],
  ["M9", 277.880, 117.820],
  ["M9", 277.880, 121.020],
  ["M9", 277.880, 124.220],
  ["M9", 277.880, 127.420],
  ["M9", 386.680, 114.620],
  ["M9", 386.680, 117.820],
  ["M9", 386.680, 121.020],
  ["M9", 386.680, 124.220],
  ["M9", 386.680, 127.420],
  ["M9", 380.280, 114.620],
  ["M9", 380.280, 117.820],
  ["M9", 380.280, 121.020],
  ["M9", 380.280, 124.220],
  ["M9", 380.280, 127.420],
  ["M9", 489.080, 114.620],
  ["M9", 489.080, 117.820],
  ["M9", 489.080, 121.020],
  ["M9", 489.080, 124.220],
  ["M9", 489.080, 127.420],
  ["M9", 482.680, 114.620],
  ["M9", 482.680, 117.820],
  ["M9", 482.680, 121.020],
  ["M9", 482.680, 124.220],
  ["M9", 482.680, 127.420],
  ["M9", 476.280, 114.620],
  ["M9", 476.280, 117.820],
  ["M9", 476.280, 121.020],
  ["M9", 476.280, 124.220],
  ["M9", 476.280, 127.420],
  ["M9", 41.080, 164.620],
  ["M9", 41.080, 167.820],
  ["M9", 41.080, 171.020],
  ["M9", 41.080, 174.220],
  ["M9", 41.080, 177.420],
  ["M9", 34.680, 164.620],
  ["M9", 34.680, 167.820],
  ["M9", 34.680, 171.020],
  ["M9", 34.680, 174.220],
  ["M9", 34.680, 177.420],
  ["M9", 28.280, 164.620],
  ["M9", 28.280, 167.820],
  ["M9", 28.280, 171.020],
  ["M9", 28.280, 174.220],
  ["M9", 28.280, 177.420],
  ["M9", 137.080, 164.620],
  ["M9", 137.080, 167.820],
  ["M9", 137.080, 171.020],
  ["M9", 137.080, 174.220],
  ["M9", 137.080, 177.420],
  ["M9", 130.680, 164.620],
  ["M9", 130.680, 167.820],
  ["M9", 130.680, 171.020],
  ["M9", 130.680, 174.220],
  ["M9", 130.680, 177.420],
  ["M9", 239.480, 164.620],
  ["M9", 239.480, 167.820],
  ["M9", 239.480, 171.020],
  ["M9", 239.480, 174.220],
  ["M9", 239.480, 177.420],
  ["M9", 233.080, 164.620],
  ["M9", 233.080, 167.820],
  ["M9", 233.080, 171.020],
  ["M9", 233.080, 174.220],
  ["M9", 233.080, 177.420],
  ["M9", 226.680, 164.620],
  ["M9", 226.680, 167.820],
  ["M9", 226.680, 171.020],
  ["M9", 226.680, 174.220],
  ["M9", 226.680, 177.420],
  ["M9", 335.480, 164.620],
  ["M9", 335.480, 167.820],
  ["M9", 335.480, 171.020],
  ["M9", 335.480, 174.220],
  ["M9", 335.480, 177.420],
  ["M9", 329.080, 164.620],
  ["M9", 329.080, 167.820],
  ["M9", 329.080, 171.020],
  ["M9", 329.080, 174.220],
  ["M9", 329.080, 177.420],
  ["M9", 437.880, 164.620],
  ["M9", 437.880, 167.820],
  ["M9", 437.880, 171.020],
  ["M9", 437.880, 174.220],
  ["M9", 437.880, 177.420],
  ["M9", 431.480, 164.620],
  ["M9", 431.480, 167.820],
  ["M9", 431.480, 171.020],
  ["M9", 431.480, 174.220],
  ["M9", 431.480, 177.420],
  ["M9", 85.880, 214.620],
  ["M9", 85.880, 217.820],
  ["M9", 85.880, 221.020],
  ["M9", 85.880, 224.220],
  ["M9", 85.880, 227.420],
  ["M9", 79.480, 214.620],
  ["M9", 79.480, 217.820],
  ["M9", 79.480, 221.020],
  ["M9", 79.480, 224.220],
  ["M9", 79.480, 227.420],
  ["M9", 188.280, 214.620],
  ["M9", 188.280, 217.820],
  ["M9", 188.280, 221.020],
  ["M9", 188.280, 224.220],
  ["M9", 188.280, 227.420],
  ["M9", 181.880, 214.620],
  ["M9", 181.880, 217.820],
  ["M9", 181.880, 221.020],
  ["M9", 181.880, 224.220],
  ["M9", 181.880, 227.420],
  ["M9", 175.480, 214.620],
  ["M9", 175.480, 217.820],
  ["M9", 175.480, 221.020],
  ["M9", 175.480, 224.220],
  ["M9", 175.480, 227.420],
  ["M9", 290.680, 214.620],
  ["M9", 290.680, 217.820],
  ["M9", 290.680, 221.020],
  ["M9", 290.680, 224.220],
  ["M9", 290.680, 227.420],
  ["M9", 284.280, 214.620],
  ["M9", 284.280, 217.820],
  ["M9", 284.280, 221.020],
  ["M9", 284.280, 224.220],
  ["M9", 284.280, 227.420],
  ["M9", 277.880, 214.620],
  ["M9", 277.880, 217.820],
  ["M9", 277.880, 221.020],
  ["M9", 277.880, 224.220],
  ["M9", 277.880, 227.420],
  ["M9", 386.680, 214.620],
  ["M9", 386.680, 217.820],
  ["M9", 386.680, 221.020],
  ["M9", 386.680, 224.220],
  ["M9", 386.680, 227.420],
  ["M9", 380.280, 214.620],
  ["M9", 380.280, 217.820],
  ["M9", 380.280, 221.020],
  ["M9", 380.280, 224.220],
  ["M9", 380.280, 227.420],
  ["M9", 489.080, 214.620],
  ["M9", 489.080, 217.820],
  ["M9", 489.080, 221.020],
  ["M9", 489.080, 224.220],
  ["M9", 489.080, 227.420],
  ["M9", 482.680, 214.620],
  ["M9", 482.680, 217.820],
  ["M9", 482.680, 221.020],
  ["M9", 482.680, 224.220],
  ["M9", 482.680, 227.420],
  ["M9", 476.280, 214.620],
  ["M9", 476.280, 217.820],
  ["M9", 476.280, 221.020],
  ["M9", 476.280, 224.220],
  ["M9", 476.280, 227.420],
  ["M9", 41.080, 264.620],
  ["M9", 41.080, 267.820],
  ["M9", 41.080, 271.020],
  ["M9", 41.080, 274.220],
  ["M9", 41.080, 277.420],
  ["M9", 34.680, 264.620],
  ["M9", 34.680, 267.820],
  ["M9", 34.680, 271.020],
  ["M9", 34.680, 274.220],
  ["M9", 34.680, 277.420],
  ["M9", 28.280, 264.620],
  ["M9", 28.280, 267.820],
  ["M9", 28.280, 271.020],
  ["M9", 28.280, 274.220],
  ["M9", 28.280, 277.420],
  ["M9", 137.080, 264.620],
  ["M9", 137.080, 267.820],
  ["M9", 137.080, 271.020],
  ["M9", 137.080, 274.220],
  ["M9", 137.080, 277.420],
  ["M9", 130.680, 264.620],
  ["M9", 130.680, 267.820],
  ["M9", 130.680, 271.020],
  ["M9", 130.680, 274.220],
  ["M9", 130.680, 277.420],
  ["M9", 239.480, 264.620],
  ["M9", 239.480, 267.820],
  ["M9", 239.480, 271.020],
  ["M9", 239.480, 274.220],
  ["M9", 239.480, 277.420],
  ["M9", 233.080, 264.620],
  ["M9", 233.080, 267.820],
  ["M9", 233.080, 271.020],
  ["M9", 233.080, 274.220],
  ["M9", 233.080, 277.420],
  ["M9", 226.680, 264.620],
  ["M9", 226.680, 267.820],
  ["M9", 226.680, 271.020],
  ["M9", 226.680, 274.220],
  ["M9", 226.680, 277.420],
  ["M9", 335.480, 264.620],
  ["M9", 335.480, 267.820],
  ["M9", 335.480, 271.020],
  ["M9", 335.480, 274.220],
  ["M9", 335.480, 277.420],
  ["M9", 329.080, 264.620],
  ["M9", 329.080, 267.820],
  ["M9", 329.080, 271.020],
  ["M9", 329.080, 274.220],
  ["M9", 329.080, 277.420],
  ["M9", 437.880, 264.620],
  ["M9", 437.880, 267.820],
  ["M9", 437.880, 271.020],
  ["M9", 437.880, 274.220],
  ["M9", 437.880, 277.420],
  ["M9", 431.480, 264.620],
  ["M9", 431.480, 267.820],
  ["M9", 431.480, 271.020],
  ["M9", 431.480, 274.220],
  ["M9", 431.480, 277.420],
  ["M9", 85.880, 314.620],
  ["M9", 85.880, 317.820],
  ["M9", 85.880, 321.020],
  ["M9", 85.880, 324.220],
  ["M9", 85.880, 327.420],
  ["M9", 79.480, 314.620],
  ["M9", 79.480, 317.820],
  ["M9", 79.480, 321.020],
  ["M9", 79.480, 324.220],
  ["M9", 79.480, 327.420],
  ["M9", 188.280, 314.620],
  ["M9", 188.280, 317.820],
  ["M9", 188.280, 321.020],
  ["M9", 188.280, 324.220],
  ["M9", 188.280, 327.420],
  ["M9", 181.880, 314.620],
  ["M9", 181.880, 317.820],
  ["M9", 181.880, 321.020],
  ["M9", 181.880, 324.220],
  ["M9", 181.880, 327.420],
  ["M9", 175.480, 314.620],
  ["M9", 175.480, 317.820],
  ["M9", 175.480, 321.020],
  ["M9", 175.480, 324.220],
  ["M9", 175.480, 327.420],
  ["M9", 290.680, 314.620],
  ["M9", 290.680, 317.820],
  ["M9", 290.680, 321.020],
  ["M9", 290.680, 324.220],
  ["M9", 290.680, 327.420],
  ["M9", 284.280, 314.620],
  ["M9", 284.280, 317.820],
  ["M9", 284.280, 321.020],
  ["M9", 284.280, 324.220],
  ["M9", 284.280, 327.420],
  ["M9", 277.880, 314.620],
  ["M9", 277.880, 317.820],
  ["M9", 277.880, 321.020],
  ["M9", 277.880, 324.220],
  ["M9", 277.880, 327.420],
  ["M9", 386.680, 314.620],
  ["M9", 386.680, 317.820],
  ["M9", 386.680, 321.020],
  ["M9", 386.680, 324.220],
  ["M9", 386.680, 327.420],
  ["M9", 380.280, 314.620],
  ["M9", 380.280, 317.820],
  ["M9", 380.280, 321.020],
  ["M9", 380.280, 324.220],
  ["M9", 380.280, 327.420],
  ["M9", 489.080, 314.620],
  ["M9", 489.080, 317.820],
  ["M9", 489.080, 321.020],
  ["M9", 489.080, 324.220],
  ["M9", 489.080, 327.420],
  ["M9", 482.680, 314.620],
  ["M9", 482.680, 317.820],
  ["M9", 482.680, 321.020],
  ["M9", 482.680, 324.220],
  ["M9", 482.680, 327.420],
  ["M9", 476.280, 314.620],
  ["M9", 476.280, 317.820],
  ["M9", 476.280, 321.020],
  ["M9", 476.280, 324.220],
  ["M9", 476.280, 327.420],
  ["M9", 41.080, 364.620],
  ["M9", 41.080, 367.820],
  ["M9", 41.080, 371.020],
  ["M9", 41.080, 374.220],
  ["M9", 41.080, 377.420],
  ["M9", 34.680, 364.620],
  ["M9", 34.680, 367.820],
  ["M9", 34.680, 371.020],
  ["M9", 34.680, 374.220],
  ["M9", 34.680, 377.420],
  ["M9", 28.280, 364.620],
  ["M9", 28.280, 367.820],
  ["M9", 28.280, 371.020],
  ["M9", 28.280, 374.220],
  ["M9", 28.280, 377.420],
  ["M9", 137.080, 364.620],
  ["M9", 137.080, 367.820],
  ["M9", 137.080, 371.020],
  ["M9", 137.080, 374.220],
  ["M9", 137.080, 377.420],
  ["M9", 130.680, 364.620],
  ["M9", 130.680, 367.820],
  ["M9", 130.680, 371.020],
  ["M9", 130.680, 374.220],
  ["M9", 130.680, 377.420],
  ["M9", 239.480, 364.620],
  ["M9", 239.480, 367.820],
  ["M9", 239.480, 371.020],
  ["M9", 239.480, 374.220],
  ["M9", 239.480, 377.420],
  ["M9", 233.080, 364.620],
  ["M9", 233.080, 367.820],
  ["M9", 233.080, 371.020],
  ["M9", 233.080, 374.220],
  ["M9", 233.080, 377.420],
  ["M9", 226.680, 364.620],
  ["M9", 226.680, 367.820],
  ["M9", 226.680, 371.020],
  ["M9", 226.680, 374.220],
  ["M9", 226.680, 377.420],
  ["M9", 335.480, 364.620],
  ["M9", 335.480, 367.820],
  ["M9", 335.480, 371.020],
  ["M9", 335.480, 374.220],
  ["M9", 335.480, 377.420],
  ["M9", 329.080, 364.620],
  ["M9", 329.080, 367.820],
  ["M9", 329.080, 371.020],
  ["M9", 329.080, 374.220],
  ["M9", 329.080, 377.420],
  ["M9", 437.880, 364.620],
  ["M9", 437.880, 367.820],
  ["M9", 437.880, 371.020],
  ["M9", 437.880, 374.220],
  ["M9", 437.880, 377.420],
  ["M9", 431.480, 364.620],
  ["M9", 431.480, 367.820],
  ["M9", 431.480, 371.020],
  ["M9", 431.480, 374.220],
  ["M9", 431.480, 377.420],
]
