# written by flow/bumps.py from build/delphos_tmo/3_3_repair.def: 5 x 6 bumps at 50.0 um, pads of 20.0 um, the first at (27.58, 13.78)
[power]
sources.VDD = [["M9", 37.5, 3.78], ["M9", 37.5, 6.28], ["M9", 37.5, 8.78], ["M9", 37.5, 11.28], ["M9", 37.5, 13.78], ["M9", 37.5, 16.28], ["M9", 37.5, 18.78], ["M9", 37.5, 21.28], ["M9", 37.5, 23.78], ["M9", 27.5, 3.78], ["M9", 27.5, 6.28], ["M9", 27.5, 8.78], ["M9", 27.5, 11.28], ["M9", 27.5, 13.78], ["M9", 27.5, 16.28], ["M9", 27.5, 18.78], ["M9", 27.5, 21.28], ["M9", 27.5, 23.78], ["M9", 37.5, 103.78], ["M9", 37.5, 106.28], ["M9", 37.5, 108.78], ["M9", 37.5, 111.28], ["M9", 37.5, 113.78], ["M9", 37.5, 116.28], ["M9", 37.5, 118.78], ["M9", 37.5, 121.28], ["M9", 37.5, 123.78], ["M9", 27.5, 103.78], ["M9", 27.5, 106.28], ["M9", 27.5, 108.78], ["M9", 27.5, 111.28], ["M9", 27.5, 113.78], ["M9", 27.5, 116.28], ["M9", 27.5, 118.78], ["M9", 27.5, 121.28], ["M9", 27.5, 123.78], ["M9", 37.5, 203.78], ["M9", 37.5, 206.28], ["M9", 37.5, 208.78], ["M9", 37.5, 211.28], ["M9", 37.5, 213.78], ["M9", 37.5, 216.28], ["M9", 37.5, 218.78], ["M9", 37.5, 221.28], ["M9", 37.5, 223.78], ["M9", 27.5, 203.78], ["M9", 27.5, 206.28], ["M9", 27.5, 208.78], ["M9", 27.5, 211.28], ["M9", 27.5, 213.78], ["M9", 27.5, 216.28], ["M9", 27.5, 218.78], ["M9", 27.5, 221.28], ["M9", 27.5, 223.78], ["M9", 87.5, 53.78], ["M9", 87.5, 56.28], ["M9", 87.5, 58.78], ["M9", 87.5, 61.28], ["M9", 87.5, 63.78], ["M9", 87.5, 66.28], ["M9", 87.5, 68.78], ["M9", 87.5, 71.28], ["M9", 87.5, 73.78], ["M9", 77.5, 53.78], ["M9", 77.5, 56.28], ["M9", 77.5, 58.78], ["M9", 77.5, 61.28], ["M9", 77.5, 63.78], ["M9", 77.5, 66.28], ["M9", 77.5, 68.78], ["M9", 77.5, 71.28], ["M9", 77.5, 73.78], ["M9", 87.5, 153.78], ["M9", 87.5, 156.28], ["M9", 87.5, 158.78], ["M9", 87.5, 161.28], ["M9", 87.5, 163.78], ["M9", 87.5, 166.28], ["M9", 87.5, 168.78], ["M9", 87.5, 171.28], ["M9", 87.5, 173.78], ["M9", 77.5, 153.78], ["M9", 77.5, 156.28], ["M9", 77.5, 158.78], ["M9", 77.5, 161.28], ["M9", 77.5, 163.78], ["M9", 77.5, 166.28], ["M9", 77.5, 168.78], ["M9", 77.5, 171.28], ["M9", 77.5, 173.78], ["M9", 87.5, 253.78], ["M9", 87.5, 256.28], ["M9", 87.5, 258.78], ["M9", 87.5, 261.28], ["M9", 87.5, 263.78], ["M9", 87.5, 266.28], ["M9", 87.5, 268.78], ["M9", 87.5, 271.28], ["M9", 87.5, 273.78], ["M9", 77.5, 253.78], ["M9", 77.5, 256.28], ["M9", 77.5, 258.78], ["M9", 77.5, 261.28], ["M9", 77.5, 263.78], ["M9", 77.5, 266.28], ["M9", 77.5, 268.78], ["M9", 77.5, 271.28], ["M9", 77.5, 273.78], ["M9", 137.5, 3.78], ["M9", 137.5, 6.28], ["M9", 137.5, 8.78], ["M9", 137.5, 11.28], ["M9", 137.5, 13.78], ["M9", 137.5, 16.28], ["M9", 137.5, 18.78], ["M9", 137.5, 21.28], ["M9", 137.5, 23.78], ["M9", 127.5, 3.78], ["M9", 127.5, 6.28], ["M9", 127.5, 8.78], ["M9", 127.5, 11.28], ["M9", 127.5, 13.78], ["M9", 127.5, 16.28], ["M9", 127.5, 18.78], ["M9", 127.5, 21.28], ["M9", 127.5, 23.78], ["M9", 137.5, 103.78], ["M9", 137.5, 106.28], ["M9", 137.5, 108.78], ["M9", 137.5, 111.28], ["M9", 137.5, 113.78], ["M9", 137.5, 116.28], ["M9", 137.5, 118.78], ["M9", 137.5, 121.28], ["M9", 137.5, 123.78], ["M9", 127.5, 103.78], ["M9", 127.5, 106.28], ["M9", 127.5, 108.78], ["M9", 127.5, 111.28], ["M9", 127.5, 113.78], ["M9", 127.5, 116.28], ["M9", 127.5, 118.78], ["M9", 127.5, 121.28], ["M9", 127.5, 123.78], ["M9", 137.5, 203.78], ["M9", 137.5, 206.28], ["M9", 137.5, 208.78], ["M9", 137.5, 211.28], ["M9", 137.5, 213.78], ["M9", 137.5, 216.28], ["M9", 137.5, 218.78], ["M9", 137.5, 221.28], ["M9", 137.5, 223.78], ["M9", 127.5, 203.78], ["M9", 127.5, 206.28], ["M9", 127.5, 208.78], ["M9", 127.5, 211.28], ["M9", 127.5, 213.78], ["M9", 127.5, 216.28], ["M9", 127.5, 218.78], ["M9", 127.5, 221.28], ["M9", 127.5, 223.78], ["M9", 187.5, 53.78], ["M9", 187.5, 56.28], ["M9", 187.5, 58.78], ["M9", 187.5, 61.28], ["M9", 187.5, 63.78], ["M9", 187.5, 66.28], ["M9", 187.5, 68.78], ["M9", 187.5, 71.28], ["M9", 187.5, 73.78], ["M9", 177.5, 53.78], ["M9", 177.5, 56.28], ["M9", 177.5, 58.78], ["M9", 177.5, 61.28], ["M9", 177.5, 63.78], ["M9", 177.5, 66.28], ["M9", 177.5, 68.78], ["M9", 177.5, 71.28], ["M9", 177.5, 73.78], ["M9", 187.5, 153.78], ["M9", 187.5, 156.28], ["M9", 187.5, 158.78], ["M9", 187.5, 161.28], ["M9", 187.5, 163.78], ["M9", 187.5, 166.28], ["M9", 187.5, 168.78], ["M9", 187.5, 171.28], ["M9", 187.5, 173.78], ["M9", 177.5, 153.78], ["M9", 177.5, 156.28], ["M9", 177.5, 158.78], ["M9", 177.5, 161.28], ["M9", 177.5, 163.78], ["M9", 177.5, 166.28], ["M9", 177.5, 168.78], ["M9", 177.5, 171.28], ["M9", 177.5, 173.78], ["M9", 187.5, 253.78], ["M9", 187.5, 256.28], ["M9", 187.5, 258.78], ["M9", 187.5, 261.28], ["M9", 187.5, 263.78], ["M9", 187.5, 266.28], ["M9", 187.5, 268.78], ["M9", 187.5, 271.28], ["M9", 187.5, 273.78], ["M9", 177.5, 253.78], ["M9", 177.5, 256.28], ["M9", 177.5, 258.78], ["M9", 177.5, 261.28], ["M9", 177.5, 263.78], ["M9", 177.5, 266.28], ["M9", 177.5, 268.78], ["M9", 177.5, 271.28], ["M9", 177.5, 273.78], ["M9", 237.5, 3.78], ["M9", 237.5, 6.28], ["M9", 237.5, 8.78], ["M9", 237.5, 11.28], ["M9", 237.5, 13.78], ["M9", 237.5, 16.28], ["M9", 237.5, 18.78], ["M9", 237.5, 21.28], ["M9", 237.5, 23.78], ["M9", 227.5, 3.78], ["M9", 227.5, 6.28], ["M9", 227.5, 8.78], ["M9", 227.5, 11.28], ["M9", 227.5, 13.78], ["M9", 227.5, 16.28], ["M9", 227.5, 18.78], ["M9", 227.5, 21.28], ["M9", 227.5, 23.78], ["M9", 237.5, 103.78], ["M9", 237.5, 106.28], ["M9", 237.5, 108.78], ["M9", 237.5, 111.28], ["M9", 237.5, 113.78], ["M9", 237.5, 116.28], ["M9", 237.5, 118.78], ["M9", 237.5, 121.28], ["M9", 237.5, 123.78], ["M9", 227.5, 103.78], ["M9", 227.5, 106.28], ["M9", 227.5, 108.78], ["M9", 227.5, 111.28], ["M9", 227.5, 113.78], ["M9", 227.5, 116.28], ["M9", 227.5, 118.78], ["M9", 227.5, 121.28], ["M9", 227.5, 123.78], ["M9", 237.5, 203.78], ["M9", 237.5, 206.28], ["M9", 237.5, 208.78], ["M9", 237.5, 211.28], ["M9", 237.5, 213.78], ["M9", 237.5, 216.28], ["M9", 237.5, 218.78], ["M9", 237.5, 221.28], ["M9", 237.5, 223.78], ["M9", 227.5, 203.78], ["M9", 227.5, 206.28], ["M9", 227.5, 208.78], ["M9", 227.5, 211.28], ["M9", 227.5, 213.78], ["M9", 227.5, 216.28], ["M9", 227.5, 218.78], ["M9", 227.5, 221.28], ["M9", 227.5, 223.78]]
sources.VSS = [["M9", 32.5, 53.78], ["M9", 32.5, 56.28], ["M9", 32.5, 58.78], ["M9", 32.5, 61.28], ["M9", 32.5, 63.78], ["M9", 32.5, 66.28], ["M9", 32.5, 68.78], ["M9", 32.5, 71.28], ["M9", 32.5, 73.78], ["M9", 22.5, 53.78], ["M9", 22.5, 56.28], ["M9", 22.5, 58.78], ["M9", 22.5, 61.28], ["M9", 22.5, 63.78], ["M9", 22.5, 66.28], ["M9", 22.5, 68.78], ["M9", 22.5, 71.28], ["M9", 22.5, 73.78], ["M9", 32.5, 153.78], ["M9", 32.5, 156.28], ["M9", 32.5, 158.78], ["M9", 32.5, 161.28], ["M9", 32.5, 163.78], ["M9", 32.5, 166.28], ["M9", 32.5, 168.78], ["M9", 32.5, 171.28], ["M9", 32.5, 173.78], ["M9", 22.5, 153.78], ["M9", 22.5, 156.28], ["M9", 22.5, 158.78], ["M9", 22.5, 161.28], ["M9", 22.5, 163.78], ["M9", 22.5, 166.28], ["M9", 22.5, 168.78], ["M9", 22.5, 171.28], ["M9", 22.5, 173.78], ["M9", 32.5, 253.78], ["M9", 32.5, 256.28], ["M9", 32.5, 258.78], ["M9", 32.5, 261.28], ["M9", 32.5, 263.78], ["M9", 32.5, 266.28], ["M9", 32.5, 268.78], ["M9", 32.5, 271.28], ["M9", 32.5, 273.78], ["M9", 22.5, 253.78], ["M9", 22.5, 256.28], ["M9", 22.5, 258.78], ["M9", 22.5, 261.28], ["M9", 22.5, 263.78], ["M9", 22.5, 266.28], ["M9", 22.5, 268.78], ["M9", 22.5, 271.28], ["M9", 22.5, 273.78], ["M9", 82.5, 3.78], ["M9", 82.5, 6.28], ["M9", 82.5, 8.78], ["M9", 82.5, 11.28], ["M9", 82.5, 13.78], ["M9", 82.5, 16.28], ["M9", 82.5, 18.78], ["M9", 82.5, 21.28], ["M9", 82.5, 23.78], ["M9", 72.5, 3.78], ["M9", 72.5, 6.28], ["M9", 72.5, 8.78], ["M9", 72.5, 11.28], ["M9", 72.5, 13.78], ["M9", 72.5, 16.28], ["M9", 72.5, 18.78], ["M9", 72.5, 21.28], ["M9", 72.5, 23.78], ["M9", 82.5, 103.78], ["M9", 82.5, 106.28], ["M9", 82.5, 108.78], ["M9", 82.5, 111.28], ["M9", 82.5, 113.78], ["M9", 82.5, 116.28], ["M9", 82.5, 118.78], ["M9", 82.5, 121.28], ["M9", 82.5, 123.78], ["M9", 72.5, 103.78], ["M9", 72.5, 106.28], ["M9", 72.5, 108.78], ["M9", 72.5, 111.28], ["M9", 72.5, 113.78], ["M9", 72.5, 116.28], ["M9", 72.5, 118.78], ["M9", 72.5, 121.28], ["M9", 72.5, 123.78], ["M9", 82.5, 203.78], ["M9", 82.5, 206.28], ["M9", 82.5, 208.78], ["M9", 82.5, 211.28], ["M9", 82.5, 213.78], ["M9", 82.5, 216.28], ["M9", 82.5, 218.78], ["M9", 82.5, 221.28], ["M9", 82.5, 223.78], ["M9", 72.5, 203.78], ["M9", 72.5, 206.28], ["M9", 72.5, 208.78], ["M9", 72.5, 211.28], ["M9", 72.5, 213.78], ["M9", 72.5, 216.28], ["M9", 72.5, 218.78], ["M9", 72.5, 221.28], ["M9", 72.5, 223.78], ["M9", 132.5, 53.78], ["M9", 132.5, 56.28], ["M9", 132.5, 58.78], ["M9", 132.5, 61.28], ["M9", 132.5, 63.78], ["M9", 132.5, 66.28], ["M9", 132.5, 68.78], ["M9", 132.5, 71.28], ["M9", 132.5, 73.78], ["M9", 122.5, 53.78], ["M9", 122.5, 56.28], ["M9", 122.5, 58.78], ["M9", 122.5, 61.28], ["M9", 122.5, 63.78], ["M9", 122.5, 66.28], ["M9", 122.5, 68.78], ["M9", 122.5, 71.28], ["M9", 122.5, 73.78], ["M9", 132.5, 153.78], ["M9", 132.5, 156.28], ["M9", 132.5, 158.78], ["M9", 132.5, 161.28], ["M9", 132.5, 163.78], ["M9", 132.5, 166.28], ["M9", 132.5, 168.78], ["M9", 132.5, 171.28], ["M9", 132.5, 173.78], ["M9", 122.5, 153.78], ["M9", 122.5, 156.28], ["M9", 122.5, 158.78], ["M9", 122.5, 161.28], ["M9", 122.5, 163.78], ["M9", 122.5, 166.28], ["M9", 122.5, 168.78], ["M9", 122.5, 171.28], ["M9", 122.5, 173.78], ["M9", 132.5, 253.78], ["M9", 132.5, 256.28], ["M9", 132.5, 258.78], ["M9", 132.5, 261.28], ["M9", 132.5, 263.78], ["M9", 132.5, 266.28], ["M9", 132.5, 268.78], ["M9", 132.5, 271.28], ["M9", 132.5, 273.78], ["M9", 122.5, 253.78], ["M9", 122.5, 256.28], ["M9", 122.5, 258.78], ["M9", 122.5, 261.28], ["M9", 122.5, 263.78], ["M9", 122.5, 266.28], ["M9", 122.5, 268.78], ["M9", 122.5, 271.28], ["M9", 122.5, 273.78], ["M9", 182.5, 3.78], ["M9", 182.5, 6.28], ["M9", 182.5, 8.78], ["M9", 182.5, 11.28], ["M9", 182.5, 13.78], ["M9", 182.5, 16.28], ["M9", 182.5, 18.78], ["M9", 182.5, 21.28], ["M9", 182.5, 23.78], ["M9", 172.5, 3.78], ["M9", 172.5, 6.28], ["M9", 172.5, 8.78], ["M9", 172.5, 11.28], ["M9", 172.5, 13.78], ["M9", 172.5, 16.28], ["M9", 172.5, 18.78], ["M9", 172.5, 21.28], ["M9", 172.5, 23.78], ["M9", 182.5, 103.78], ["M9", 182.5, 106.28], ["M9", 182.5, 108.78], ["M9", 182.5, 111.28], ["M9", 182.5, 113.78], ["M9", 182.5, 116.28], ["M9", 182.5, 118.78], ["M9", 182.5, 121.28], ["M9", 182.5, 123.78], ["M9", 172.5, 103.78], ["M9", 172.5, 106.28], ["M9", 172.5, 108.78], ["M9", 172.5, 111.28], ["M9", 172.5, 113.78], ["M9", 172.5, 116.28], ["M9", 172.5, 118.78], ["M9", 172.5, 121.28], ["M9", 172.5, 123.78], ["M9", 182.5, 203.78], ["M9", 182.5, 206.28], ["M9", 182.5, 208.78], ["M9", 182.5, 211.28], ["M9", 182.5, 213.78], ["M9", 182.5, 216.28], ["M9", 182.5, 218.78], ["M9", 182.5, 221.28], ["M9", 182.5, 223.78], ["M9", 172.5, 203.78], ["M9", 172.5, 206.28], ["M9", 172.5, 208.78], ["M9", 172.5, 211.28], ["M9", 172.5, 213.78], ["M9", 172.5, 216.28], ["M9", 172.5, 218.78], ["M9", 172.5, 221.28], ["M9", 172.5, 223.78], ["M9", 232.5, 53.78], ["M9", 232.5, 56.28], ["M9", 232.5, 58.78], ["M9", 232.5, 61.28], ["M9", 232.5, 63.78], ["M9", 232.5, 66.28], ["M9", 232.5, 68.78], ["M9", 232.5, 71.28], ["M9", 232.5, 73.78], ["M9", 222.5, 53.78], ["M9", 222.5, 56.28], ["M9", 222.5, 58.78], ["M9", 222.5, 61.28], ["M9", 222.5, 63.78], ["M9", 222.5, 66.28], ["M9", 222.5, 68.78], ["M9", 222.5, 71.28], ["M9", 222.5, 73.78], ["M9", 232.5, 153.78], ["M9", 232.5, 156.28], ["M9", 232.5, 158.78], ["M9", 232.5, 161.28], ["M9", 232.5, 163.78], ["M9", 232.5, 166.28], ["M9", 232.5, 168.78], ["M9", 232.5, 171.28], ["M9", 232.5, 173.78], ["M9", 222.5, 153.78], ["M9", 222.5, 156.28], ["M9", 222.5, 158.78], ["M9", 222.5, 161.28], ["M9", 222.5, 163.78], ["M9", 222.5, 166.28], ["M9", 222.5, 168.78], ["M9", 222.5, 171.28], ["M9", 222.5, 173.78], ["M9", 232.5, 253.78], ["M9", 232.5, 256.28], ["M9", 232.5, 258.78], ["M9", 232.5, 261.28], ["M9", 232.5, 263.78], ["M9", 232.5, 266.28], ["M9", 232.5, 268.78], ["M9", 232.5, 271.28], ["M9", 232.5, 273.78], ["M9", 222.5, 253.78], ["M9", 222.5, 256.28], ["M9", 222.5, 258.78], ["M9", 222.5, 261.28], ["M9", 222.5, 263.78], ["M9", 222.5, 266.28], ["M9", 222.5, 268.78], ["M9", 222.5, 271.28], ["M9", 222.5, 273.78]]
