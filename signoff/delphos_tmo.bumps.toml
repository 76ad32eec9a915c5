# written by flow/bumps.py from build/delphos_tmo/3_3_repair.def: 5 x 6 bumps at 50.0 um, pads of 20.0 um, the first at (27.58, 13.78)
[power]
sources.VDD = [["M9", 36.0, 3.78], ["M9", 36.0, 6.28], ["M9", 36.0, 8.78], ["M9", 36.0, 11.28], ["M9", 36.0, 13.78], ["M9", 36.0, 16.28], ["M9", 36.0, 18.78], ["M9", 36.0, 21.28], ["M9", 36.0, 23.78], ["M9", 33.0, 3.78], ["M9", 33.0, 6.28], ["M9", 33.0, 8.78], ["M9", 33.0, 11.28], ["M9", 33.0, 13.78], ["M9", 33.0, 16.28], ["M9", 33.0, 18.78], ["M9", 33.0, 21.28], ["M9", 33.0, 23.78], ["M9", 30.0, 3.78], ["M9", 30.0, 6.28], ["M9", 30.0, 8.78], ["M9", 30.0, 11.28], ["M9", 30.0, 13.78], ["M9", 30.0, 16.28], ["M9", 30.0, 18.78], ["M9", 30.0, 21.28], ["M9", 30.0, 23.78], ["M9", 27.0, 3.78], ["M9", 27.0, 6.28], ["M9", 27.0, 8.78], ["M9", 27.0, 11.28], ["M9", 27.0, 13.78], ["M9", 27.0, 16.28], ["M9", 27.0, 18.78], ["M9", 27.0, 21.28], ["M9", 27.0, 23.78], ["M9", 24.0, 3.78], ["M9", 24.0, 6.28], ["M9", 24.0, 8.78], ["M9", 24.0, 11.28], ["M9", 24.0, 13.78], ["M9", 24.0, 16.28], ["M9", 24.0, 18.78], ["M9", 24.0, 21.28], ["M9", 24.0, 23.78], ["M9", 21.0, 3.78], ["M9", 21.0, 6.28], ["M9", 21.0, 8.78], ["M9", 21.0, 11.28], ["M9", 21.0, 13.78], ["M9", 21.0, 16.28], ["M9", 21.0, 18.78], ["M9", 21.0, 21.28], ["M9", 21.0, 23.78], ["M9", 18.0, 3.78], ["M9", 18.0, 6.28], ["M9", 18.0, 8.78], ["M9", 18.0, 11.28], ["M9", 18.0, 13.78], ["M9", 18.0, 16.28], ["M9", 18.0, 18.78], ["M9", 18.0, 21.28], ["M9", 18.0, 23.78], ["M9", 36.0, 103.78], ["M9", 36.0, 106.28], ["M9", 36.0, 108.78], ["M9", 36.0, 111.28], ["M9", 36.0, 113.78], ["M9", 36.0, 116.28], ["M9", 36.0, 118.78], ["M9", 36.0, 121.28], ["M9", 36.0, 123.78], ["M9", 33.0, 103.78], ["M9", 33.0, 106.28], ["M9", 33.0, 108.78], ["M9", 33.0, 111.28], ["M9", 33.0, 113.78], ["M9", 33.0, 116.28], ["M9", 33.0, 118.78], ["M9", 33.0, 121.28], ["M9", 33.0, 123.78], ["M9", 30.0, 103.78], ["M9", 30.0, 106.28], ["M9", 30.0, 108.78], ["M9", 30.0, 111.28], ["M9", 30.0, 113.78], ["M9", 30.0, 116.28], ["M9", 30.0, 118.78], ["M9", 30.0, 121.28], ["M9", 30.0, 123.78], ["M9", 27.0, 103.78], ["M9", 27.0, 106.28], ["M9", 27.0, 108.78], ["M9", 27.0, 111.28], ["M9", 27.0, 113.78], ["M9", 27.0, 116.28], ["M9", 27.0, 118.78], ["M9", 27.0, 121.28], ["M9", 27.0, 123.78], ["M9", 24.0, 103.78], ["M9", 24.0, 106.28], ["M9", 24.0, 108.78], ["M9", 24.0, 111.28], ["M9", 24.0, 113.78], ["M9", 24.0, 116.28], ["M9", 24.0, 118.78], ["M9", 24.0, 121.28], ["M9", 24.0, 123.78], ["M9", 21.0, 103.78], ["M9", 21.0, 106.28], ["M9", 21.0, 108.78], ["M9", 21.0, 111.28], ["M9", 21.0, 113.78], ["M9", 21.0, 116.28], ["M9", 21.0, 118.78], ["M9", 21.0, 121.28], ["M9", 21.0, 123.78], ["M9", 18.0, 103.78], ["M9", 18.0, 106.28], ["M9", 18.0, 108.78], ["M9", 18.0, 111.28], ["M9", 18.0, 113.78], ["M9", 18.0, 116.28], ["M9", 18.0, 118.78], ["M9", 18.0, 121.28], ["M9", 18.0, 123.78], ["M9", 36.0, 203.78], ["M9", 36.0, 206.28], ["M9", 36.0, 208.78], ["M9", 36.0, 211.28], ["M9", 36.0, 213.78], ["M9", 36.0, 216.28], ["M9", 36.0, 218.78], ["M9", 36.0, 221.28], ["M9", 36.0, 223.78], ["M9", 33.0, 203.78], ["M9", 33.0, 206.28], ["M9", 33.0, 208.78], ["M9", 33.0, 211.28], ["M9", 33.0, 213.78], ["M9", 33.0, 216.28], ["M9", 33.0, 218.78], ["M9", 33.0, 221.28], ["M9", 33.0, 223.78], ["M9", 30.0, 203.78], ["M9", 30.0, 206.28], ["M9", 30.0, 208.78], ["M9", 30.0, 211.28], ["M9", 30.0, 213.78], ["M9", 30.0, 216.28], ["M9", 30.0, 218.78], ["M9", 30.0, 221.28], ["M9", 30.0, 223.78], ["M9", 27.0, 203.78], ["M9", 27.0, 206.28], ["M9", 27.0, 208.78], ["M9", 27.0, 211.28], ["M9", 27.0, 213.78], ["M9", 27.0, 216.28], ["M9", 27.0, 218.78], ["M9", 27.0, 221.28], ["M9", 27.0, 223.78], ["M9", 24.0, 203.78], ["M9", 24.0, 206.28], ["M9", 24.0, 208.78], ["M9", 24.0, 211.28], ["M9", 24.0, 213.78], ["M9", 24.0, 216.28], ["M9", 24.0, 218.78], ["M9", 24.0, 221.28], ["M9", 24.0, 223.78], ["M9", 21.0, 203.78], ["M9", 21.0, 206.28], ["M9", 21.0, 208.78], ["M9", 21.0, 211.28], ["M9", 21.0, 213.78], ["M9", 21.0, 216.28], ["M9", 21.0, 218.78], ["M9", 21.0, 221.28], ["M9", 21.0, 223.78], ["M9", 18.0, 203.78], ["M9", 18.0, 206.28], ["M9", 18.0, 208.78], ["M9", 18.0, 211.28], ["M9", 18.0, 213.78], ["M9", 18.0, 216.28], ["M9", 18.0, 218.78], ["M9", 18.0, 221.28], ["M9", 18.0, 223.78], ["M9", 87.0, 53.78], ["M9", 87.0, 56.28], ["M9", 87.0, 58.78], ["M9", 87.0, 61.28], ["M9", 87.0, 63.78], ["M9", 87.0, 66.28], ["M9", 87.0, 68.78], ["M9", 87.0, 71.28], ["M9", 87.0, 73.78], ["M9", 84.0, 53.78], ["M9", 84.0, 56.28], ["M9", 84.0, 58.78], ["M9", 84.0, 61.28], ["M9", 84.0, 63.78], ["M9", 84.0, 66.28], ["M9", 84.0, 68.78], ["M9", 84.0, 71.28], ["M9", 84.0, 73.78], ["M9", 81.0, 53.78], ["M9", 81.0, 56.28], ["M9", 81.0, 58.78], ["M9", 81.0, 61.28], ["M9", 81.0, 63.78], ["M9", 81.0, 66.28], ["M9", 81.0, 68.78], ["M9", 81.0, 71.28], ["M9", 81.0, 73.78], ["M9", 78.0, 53.78], ["M9", 78.0, 56.28], ["M9", 78.0, 58.78], ["M9", 78.0, 61.28], ["M9", 78.0, 63.78], ["M9", 78.0, 66.28], ["M9", 78.0, 68.78], ["M9", 78.0, 71.28], ["M9", 78.0, 73.78], ["M9", 75.0, 53.78], ["M9", 75.0, 56.28], ["M9", 75.0, 58.78], ["M9", 75.0, 61.28], ["M9", 75.0, 63.78], ["M9", 75.0, 66.28], ["M9", 75.0, 68.78], ["M9", 75.0, 71.28], ["M9", 75.0, 73.78], ["M9", 72.0, 53.78], ["M9", 72.0, 56.28], ["M9", 72.0, 58.78], ["M9", 72.0, 61.28], ["M9", 72.0, 63.78], ["M9", 72.0, 66.28], ["M9", 72.0, 68.78], ["M9", 72.0, 71.28], ["M9", 72.0, 73.78], ["M9", 69.0, 53.78], ["M9", 69.0, 56.28], ["M9", 69.0, 58.78], ["M9", 69.0, 61.28], ["M9", 69.0, 63.78], ["M9", 69.0, 66.28], ["M9", 69.0, 68.78], ["M9", 69.0, 71.28], ["M9", 69.0, 73.78], ["M9", 87.0, 153.78], ["M9", 87.0, 156.28], ["M9", 87.0, 158.78], ["M9", 87.0, 161.28], ["M9", 87.0, 163.78], ["M9", 87.0, 166.28], ["M9", 87.0, 168.78], ["M9", 87.0, 171.28], ["M9", 87.0, 173.78], ["M9", 84.0, 153.78], ["M9", 84.0, 156.28], ["M9", 84.0, 158.78], ["M9", 84.0, 161.28], ["M9", 84.0, 163.78], ["M9", 84.0, 166.28], ["M9", 84.0, 168.78], ["M9", 84.0, 171.28], ["M9", 84.0, 173.78], ["M9", 81.0, 153.78], ["M9", 81.0, 156.28], ["M9", 81.0, 158.78], ["M9", 81.0, 161.28], ["M9", 81.0, 163.78], ["M9", 81.0, 166.28], ["M9", 81.0, 168.78], ["M9", 81.0, 171.28], ["M9", 81.0, 173.78], ["M9", 78.0, 153.78], ["M9", 78.0, 156.28], ["M9", 78.0, 158.78], ["M9", 78.0, 161.28], ["M9", 78.0, 163.78], ["M9", 78.0, 166.28], ["M9", 78.0, 168.78], ["M9", 78.0, 171.28], ["M9", 78.0, 173.78], ["M9", 75.0, 153.78], ["M9", 75.0, 156.28], ["M9", 75.0, 158.78], ["M9", 75.0, 161.28], ["M9", 75.0, 163.78], ["M9", 75.0, 166.28], ["M9", 75.0, 168.78], ["M9", 75.0, 171.28], ["M9", 75.0, 173.78], ["M9", 72.0, 153.78], ["M9", 72.0, 156.28], ["M9", 72.0, 158.78], ["M9", 72.0, 161.28], ["M9", 72.0, 163.78], ["M9", 72.0, 166.28], ["M9", 72.0, 168.78], ["M9", 72.0, 171.28], ["M9", 72.0, 173.78], ["M9", 69.0, 153.78], ["M9", 69.0, 156.28], ["M9", 69.0, 158.78], ["M9", 69.0, 161.28], ["M9", 69.0, 163.78], ["M9", 69.0, 166.28], ["M9", 69.0, 168.78], ["M9", 69.0, 171.28], ["M9", 69.0, 173.78], ["M9", 87.0, 253.78], ["M9", 87.0, 256.28], ["M9", 87.0, 258.78], ["M9", 87.0, 261.28], ["M9", 87.0, 263.78], ["M9", 87.0, 266.28], ["M9", 87.0, 268.78], ["M9", 87.0, 271.28], ["M9", 87.0, 273.78], ["M9", 84.0, 253.78], ["M9", 84.0, 256.28], ["M9", 84.0, 258.78], ["M9", 84.0, 261.28], ["M9", 84.0, 263.78], ["M9", 84.0, 266.28], ["M9", 84.0, 268.78], ["M9", 84.0, 271.28], ["M9", 84.0, 273.78], ["M9", 81.0, 253.78], ["M9", 81.0, 256.28], ["M9", 81.0, 258.78], ["M9", 81.0, 261.28], ["M9", 81.0, 263.78], ["M9", 81.0, 266.28], ["M9", 81.0, 268.78], ["M9", 81.0, 271.28], ["M9", 81.0, 273.78], ["M9", 78.0, 253.78], ["M9", 78.0, 256.28], ["M9", 78.0, 258.78], ["M9", 78.0, 261.28], ["M9", 78.0, 263.78], ["M9", 78.0, 266.28], ["M9", 78.0, 268.78], ["M9", 78.0, 271.28], ["M9", 78.0, 273.78], ["M9", 75.0, 253.78], ["M9", 75.0, 256.28], ["M9", 75.0, 258.78], ["M9", 75.0, 261.28], ["M9", 75.0, 263.78], ["M9", 75.0, 266.28], ["M9", 75.0, 268.78], ["M9", 75.0, 271.28], ["M9", 75.0, 273.78], ["M9", 72.0, 253.78], ["M9", 72.0, 256.28], ["M9", 72.0, 258.78], ["M9", 72.0, 261.28], ["M9", 72.0, 263.78], ["M9", 72.0, 266.28], ["M9", 72.0, 268.78], ["M9", 72.0, 271.28], ["M9", 72.0, 273.78], ["M9", 69.0, 253.78], ["M9", 69.0, 256.28], ["M9", 69.0, 258.78], ["M9", 69.0, 261.28], ["M9", 69.0, 263.78], ["M9", 69.0, 266.28], ["M9", 69.0, 268.78], ["M9", 69.0, 271.28], ["M9", 69.0, 273.78], ["M9", 135.0, 3.78], ["M9", 135.0, 6.28], ["M9", 135.0, 8.78], ["M9", 135.0, 11.28], ["M9", 135.0, 13.78], ["M9", 135.0, 16.28], ["M9", 135.0, 18.78], ["M9", 135.0, 21.28], ["M9", 135.0, 23.78], ["M9", 132.0, 3.78], ["M9", 132.0, 6.28], ["M9", 132.0, 8.78], ["M9", 132.0, 11.28], ["M9", 132.0, 13.78], ["M9", 132.0, 16.28], ["M9", 132.0, 18.78], ["M9", 132.0, 21.28], ["M9", 132.0, 23.78], ["M9", 129.0, 3.78], ["M9", 129.0, 6.28], ["M9", 129.0, 8.78], ["M9", 129.0, 11.28], ["M9", 129.0, 13.78], ["M9", 129.0, 16.28], ["M9", 129.0, 18.78], ["M9", 129.0, 21.28], ["M9", 129.0, 23.78], ["M9", 126.0, 3.78], ["M9", 126.0, 6.28], ["M9", 126.0, 8.78], ["M9", 126.0, 11.28], ["M9", 126.0, 13.78], ["M9", 126.0, 16.28], ["M9", 126.0, 18.78], ["M9", 126.0, 21.28], ["M9", 126.0, 23.78], ["M9", 123.0, 3.78], ["M9", 123.0, 6.28], ["M9", 123.0, 8.78], ["M9", 123.0, 11.28], ["M9", 123.0, 13.78], ["M9", 123.0, 16.28], ["M9", 123.0, 18.78], ["M9", 123.0, 21.28], ["M9", 123.0, 23.78], ["M9", 120.0, 3.78], ["M9", 120.0, 6.28], ["M9", 120.0, 8.78], ["M9", 120.0, 11.28], ["M9", 120.0, 13.78], ["M9", 120.0, 16.28], ["M9", 120.0, 18.78], ["M9", 120.0, 21.28], ["M9", 120.0, 23.78], ["M9", 135.0, 103.78], ["M9", 135.0, 106.28], ["M9", 135.0, 108.78], ["M9", 135.0, 111.28], ["M9", 135.0, 113.78], ["M9", 135.0, 116.28], ["M9", 135.0, 118.78], ["M9", 135.0, 121.28], ["M9", 135.0, 123.78], ["M9", 132.0, 103.78], ["M9", 132.0, 106.28], ["M9", 132.0, 108.78], ["M9", 132.0, 111.28], ["M9", 132.0, 113.78], ["M9", 132.0, 116.28], ["M9", 132.0, 118.78], ["M9", 132.0, 121.28], ["M9", 132.0, 123.78], ["M9", 129.0, 103.78], ["M9", 129.0, 106.28], ["M9", 129.0, 108.78], ["M9", 129.0, 111.28], ["M9", 129.0, 113.78], ["M9", 129.0, 116.28], ["M9", 129.0, 118.78], ["M9", 129.0, 121.28], ["M9", 129.0, 123.78], ["M9", 126.0, 103.78], ["M9", 126.0, 106.28], ["M9", 126.0, 108.78], ["M9", 126.0, 111.28], ["M9", 126.0, 113.78], ["M9", 126.0, 116.28], ["M9", 126.0, 118.78], ["M9", 126.0, 121.28], ["M9", 126.0, 123.78], ["M9", 123.0, 103.78], ["M9", 123.0, 106.28], ["M9", 123.0, 108.78], ["M9", 123.0, 111.28], ["M9", 123.0, 113.78], ["M9", 123.0, 116.28], ["M9", 123.0, 118.78], ["M9", 123.0, 121.28], ["M9", 123.0, 123.78], ["M9", 120.0, 103.78], ["M9", 120.0, 106.28], ["M9", 120.0, 108.78], ["M9", 120.0, 111.28], ["M9", 120.0, 113.78], ["M9", 120.0, 116.28], ["M9", 120.0, 118.78], ["M9", 120.0, 121.28], ["M9", 120.0, 123.78], ["M9", 135.0, 203.78], ["M9", 135.0, 206.28], ["M9", 135.0, 208.78], ["M9", 135.0, 211.28], ["M9", 135.0, 213.78], ["M9", 135.0, 216.28], ["M9", 135.0, 218.78], ["M9", 135.0, 221.28], ["M9", 135.0, 223.78], ["M9", 132.0, 203.78], ["M9", 132.0, 206.28], ["M9", 132.0, 208.78], ["M9", 132.0, 211.28], ["M9", 132.0, 213.78], ["M9", 132.0, 216.28], ["M9", 132.0, 218.78], ["M9", 132.0, 221.28], ["M9", 132.0, 223.78], ["M9", 129.0, 203.78], ["M9", 129.0, 206.28], ["M9", 129.0, 208.78], ["M9", 129.0, 211.28], ["M9", 129.0, 213.78], ["M9", 129.0, 216.28], ["M9", 129.0, 218.78], ["M9", 129.0, 221.28], ["M9", 129.0, 223.78], ["M9", 126.0, 203.78], ["M9", 126.0, 206.28], ["M9", 126.0, 208.78], ["M9", 126.0, 211.28], ["M9", 126.0, 213.78], ["M9", 126.0, 216.28], ["M9", 126.0, 218.78], ["M9", 126.0, 221.28], ["M9", 126.0, 223.78], ["M9", 123.0, 203.78], ["M9", 123.0, 206.28], ["M9", 123.0, 208.78], ["M9", 123.0, 211.28], ["M9", 123.0, 213.78], ["M9", 123.0, 216.28], ["M9", 123.0, 218.78], ["M9", 123.0, 221.28], ["M9", 123.0, 223.78], ["M9", 120.0, 203.78], ["M9", 120.0, 206.28], ["M9", 120.0, 208.78], ["M9", 120.0, 211.28], ["M9", 120.0, 213.78], ["M9", 120.0, 216.28], ["M9", 120.0, 218.78], ["M9", 120.0, 221.28], ["M9", 120.0, 223.78], ["M9", 186.0, 53.78], ["M9", 186.0, 56.28], ["M9", 186.0, 58.78], ["M9", 186.0, 61.28], ["M9", 186.0, 63.78], ["M9", 186.0, 66.28], ["M9", 186.0, 68.78], ["M9", 186.0, 71.28], ["M9", 186.0, 73.78], ["M9", 183.0, 53.78], ["M9", 183.0, 56.28], ["M9", 183.0, 58.78], ["M9", 183.0, 61.28], ["M9", 183.0, 63.78], ["M9", 183.0, 66.28], ["M9", 183.0, 68.78], ["M9", 183.0, 71.28], ["M9", 183.0, 73.78], ["M9", 180.0, 53.78], ["M9", 180.0, 56.28], ["M9", 180.0, 58.78], ["M9", 180.0, 61.28], ["M9", 180.0, 63.78], ["M9", 180.0, 66.28], ["M9", 180.0, 68.78], ["M9", 180.0, 71.28], ["M9", 180.0, 73.78], ["M9", 177.0, 53.78], ["M9", 177.0, 56.28], ["M9", 177.0, 58.78], ["M9", 177.0, 61.28], ["M9", 177.0, 63.78], ["M9", 177.0, 66.28], ["M9", 177.0, 68.78], ["M9", 177.0, 71.28], ["M9", 177.0, 73.78], ["M9", 174.0, 53.78], ["M9", 174.0, 56.28], ["M9", 174.0, 58.78], ["M9", 174.0, 61.28], ["M9", 174.0, 63.78], ["M9", 174.0, 66.28], ["M9", 174.0, 68.78], ["M9", 174.0, 71.28], ["M9", 174.0, 73.78], ["M9", 171.0, 53.78], ["M9", 171.0, 56.28], ["M9", 171.0, 58.78], ["M9", 171.0, 61.28], ["M9", 171.0, 63.78], ["M9", 171.0, 66.28], ["M9", 171.0, 68.78], ["M9", 171.0, 71.28], ["M9", 171.0, 73.78], ["M9", 168.0, 53.78], ["M9", 168.0, 56.28], ["M9", 168.0, 58.78], ["M9", 168.0, 61.28], ["M9", 168.0, 63.78], ["M9", 168.0, 66.28], ["M9", 168.0, 68.78], ["M9", 168.0, 71.28], ["M9", 168.0, 73.78], ["M9", 186.0, 153.78], ["M9", 186.0, 156.28], ["M9", 186.0, 158.78], ["M9", 186.0, 161.28], ["M9", 186.0, 163.78], ["M9", 186.0, 166.28], ["M9", 186.0, 168.78], ["M9", 186.0, 171.28], ["M9", 186.0, 173.78], ["M9", 183.0, 153.78], ["M9", 183.0, 156.28], ["M9", 183.0, 158.78], ["M9", 183.0, 161.28], ["M9", 183.0, 163.78], ["M9", 183.0, 166.28], ["M9", 183.0, 168.78], ["M9", 183.0, 171.28], ["M9", 183.0, 173.78], ["M9", 180.0, 153.78], ["M9", 180.0, 156.28], ["M9", 180.0, 158.78], ["M9", 180.0, 161.28], ["M9", 180.0, 163.78], ["M9", 180.0, 166.28], ["M9", 180.0, 168.78], ["M9", 180.0, 171.28], ["M9", 180.0, 173.78], ["M9", 177.0, 153.78], ["M9", 177.0, 156.28], ["M9", 177.0, 158.78], ["M9", 177.0, 161.28], ["M9", 177.0, 163.78], ["M9", 177.0, 166.28], ["M9", 177.0, 168.78], ["M9", 177.0, 171.28], ["M9", 177.0, 173.78], ["M9", 174.0, 153.78], ["M9", 174.0, 156.28], ["M9", 174.0, 158.78], ["M9", 174.0, 161.28], ["M9", 174.0, 163.78], ["M9", 174.0, 166.28], ["M9", 174.0, 168.78], ["M9", 174.0, 171.28], ["M9", 174.0, 173.78], ["M9", 171.0, 153.78], ["M9", 171.0, 156.28], ["M9", 171.0, 158.78], ["M9", 171.0, 161.28], ["M9", 171.0, 163.78], ["M9", 171.0, 166.28], ["M9", 171.0, 168.78], ["M9", 171.0, 171.28], ["M9", 171.0, 173.78], ["M9", 168.0, 153.78], ["M9", 168.0, 156.28], ["M9", 168.0, 158.78], ["M9", 168.0, 161.28], ["M9", 168.0, 163.78], ["M9", 168.0, 166.28], ["M9", 168.0, 168.78], ["M9", 168.0, 171.28], ["M9", 168.0, 173.78], ["M9", 186.0, 253.78], ["M9", 186.0, 256.28], ["M9", 186.0, 258.78], ["M9", 186.0, 261.28], ["M9", 186.0, 263.78], ["M9", 186.0, 266.28], ["M9", 186.0, 268.78], ["M9", 186.0, 271.28], ["M9", 186.0, 273.78], ["M9", 183.0, 253.78], ["M9", 183.0, 256.28], ["M9", 183.0, 258.78], ["M9", 183.0, 261.28], ["M9", 183.0, 263.78], ["M9", 183.0, 266.28], ["M9", 183.0, 268.78], ["M9", 183.0, 271.28], ["M9", 183.0, 273.78], ["M9", 180.0, 253.78], ["M9", 180.0, 256.28], ["M9", 180.0, 258.78], ["M9", 180.0, 261.28], ["M9", 180.0, 263.78], ["M9", 180.0, 266.28], ["M9", 180.0, 268.78], ["M9", 180.0, 271.28], ["M9", 180.0, 273.78], ["M9", 177.0, 253.78], ["M9", 177.0, 256.28], ["M9", 177.0, 258.78], ["M9", 177.0, 261.28], ["M9", 177.0, 263.78], ["M9", 177.0, 266.28], ["M9", 177.0, 268.78], ["M9", 177.0, 271.28], ["M9", 177.0, 273.78], ["M9", 174.0, 253.78], ["M9", 174.0, 256.28], ["M9", 174.0, 258.78], ["M9", 174.0, 261.28], ["M9", 174.0, 263.78], ["M9", 174.0, 266.28], ["M9", 174.0, 268.78], ["M9", 174.0, 271.28], ["M9", 174.0, 273.78], ["M9", 171.0, 253.78], ["M9", 171.0, 256.28], ["M9", 171.0, 258.78], ["M9", 171.0, 261.28], ["M9", 171.0, 263.78], ["M9", 171.0, 266.28], ["M9", 171.0, 268.78], ["M9", 171.0, 271.28], ["M9", 171.0, 273.78], ["M9", 168.0, 253.78], ["M9", 168.0, 256.28], ["M9", 168.0, 258.78], ["M9", 168.0, 261.28], ["M9", 168.0, 263.78], ["M9", 168.0, 266.28], ["M9", 168.0, 268.78], ["M9", 168.0, 271.28], ["M9", 168.0, 273.78], ["M9", 237.0, 3.78], ["M9", 237.0, 6.28], ["M9", 237.0, 8.78], ["M9", 237.0, 11.28], ["M9", 237.0, 13.78], ["M9", 237.0, 16.28], ["M9", 237.0, 18.78], ["M9", 237.0, 21.28], ["M9", 237.0, 23.78], ["M9", 234.0, 3.78], ["M9", 234.0, 6.28], ["M9", 234.0, 8.78], ["M9", 234.0, 11.28], ["M9", 234.0, 13.78], ["M9", 234.0, 16.28], ["M9", 234.0, 18.78], ["M9", 234.0, 21.28], ["M9", 234.0, 23.78], ["M9", 231.0, 3.78], ["M9", 231.0, 6.28], ["M9", 231.0, 8.78], ["M9", 231.0, 11.28], ["M9", 231.0, 13.78], ["M9", 231.0, 16.28], ["M9", 231.0, 18.78], ["M9", 231.0, 21.28], ["M9", 231.0, 23.78], ["M9", 228.0, 3.78], ["M9", 228.0, 6.28], ["M9", 228.0, 8.78], ["M9", 228.0, 11.28], ["M9", 228.0, 13.78], ["M9", 228.0, 16.28], ["M9", 228.0, 18.78], ["M9", 228.0, 21.28], ["M9", 228.0, 23.78], ["M9", 225.0, 3.78], ["M9", 225.0, 6.28], ["M9", 225.0, 8.78], ["M9", 225.0, 11.28], ["M9", 225.0, 13.78], ["M9", 225.0, 16.28], ["M9", 225.0, 18.78], ["M9", 225.0, 21.28], ["M9", 225.0, 23.78], ["M9", 222.0, 3.78], ["M9", 222.0, 6.28], ["M9", 222.0, 8.78], ["M9", 222.0, 11.28], ["M9", 222.0, 13.78], ["M9", 222.0, 16.28], ["M9", 222.0, 18.78], ["M9", 222.0, 21.28], ["M9", 222.0, 23.78], ["M9", 219.0, 3.78], ["M9", 219.0, 6.28], ["M9", 219.0, 8.78], ["M9", 219.0, 11.28], ["M9", 219.0, 13.78], ["M9", 219.0, 16.28], ["M9", 219.0, 18.78], ["M9", 219.0, 21.28], ["M9", 219.0, 23.78], ["M9", 237.0, 103.78], ["M9", 237.0, 106.28], ["M9", 237.0, 108.78], ["M9", 237.0, 111.28], ["M9", 237.0, 113.78], ["M9", 237.0, 116.28], ["M9", 237.0, 118.78], ["M9", 237.0, 121.28], ["M9", 237.0, 123.78], ["M9", 234.0, 103.78], ["M9", 234.0, 106.28], ["M9", 234.0, 108.78], ["M9", 234.0, 111.28], ["M9", 234.0, 113.78], ["M9", 234.0, 116.28], ["M9", 234.0, 118.78], ["M9", 234.0, 121.28], ["M9", 234.0, 123.78], ["M9", 231.0, 103.78], ["M9", 231.0, 106.28], ["M9", 231.0, 108.78], ["M9", 231.0, 111.28], ["M9", 231.0, 113.78], ["M9", 231.0, 116.28], ["M9", 231.0, 118.78], ["M9", 231.0, 121.28], ["M9", 231.0, 123.78], ["M9", 228.0, 103.78], ["M9", 228.0, 106.28], ["M9", 228.0, 108.78], ["M9", 228.0, 111.28], ["M9", 228.0, 113.78], ["M9", 228.0, 116.28], ["M9", 228.0, 118.78], ["M9", 228.0, 121.28], ["M9", 228.0, 123.78], ["M9", 225.0, 103.78], ["M9", 225.0, 106.28], ["M9", 225.0, 108.78], ["M9", 225.0, 111.28], ["M9", 225.0, 113.78], ["M9", 225.0, 116.28], ["M9", 225.0, 118.78], ["M9", 225.0, 121.28], ["M9", 225.0, 123.78], ["M9", 222.0, 103.78], ["M9", 222.0, 106.28], ["M9", 222.0, 108.78], ["M9", 222.0, 111.28], ["M9", 222.0, 113.78], ["M9", 222.0, 116.28], ["M9", 222.0, 118.78], ["M9", 222.0, 121.28], ["M9", 222.0, 123.78], ["M9", 219.0, 103.78], ["M9", 219.0, 106.28], ["M9", 219.0, 108.78], ["M9", 219.0, 111.28], ["M9", 219.0, 113.78], ["M9", 219.0, 116.28], ["M9", 219.0, 118.78], ["M9", 219.0, 121.28], ["M9", 219.0, 123.78], ["M9", 237.0, 203.78], ["M9", 237.0, 206.28], ["M9", 237.0, 208.78], ["M9", 237.0, 211.28], ["M9", 237.0, 213.78], ["M9", 237.0, 216.28], ["M9", 237.0, 218.78], ["M9", 237.0, 221.28], ["M9", 237.0, 223.78], ["M9", 234.0, 203.78], ["M9", 234.0, 206.28], ["M9", 234.0, 208.78], ["M9", 234.0, 211.28], ["M9", 234.0, 213.78], ["M9", 234.0, 216.28], ["M9", 234.0, 218.78], ["M9", 234.0, 221.28], ["M9", 234.0, 223.78], ["M9", 231.0, 203.78], ["M9", 231.0, 206.28], ["M9", 231.0, 208.78], ["M9", 231.0, 211.28], ["M9", 231.0, 213.78], ["M9", 231.0, 216.28], ["M9", 231.0, 218.78], ["M9", 231.0, 221.28], ["M9", 231.0, 223.78], ["M9", 228.0, 203.78], ["M9", 228.0, 206.28], ["M9", 228.0, 208.78], ["M9", 228.0, 211.28], ["M9", 228.0, 213.78], ["M9", 228.0, 216.28], ["M9", 228.0, 218.78], ["M9", 228.0, 221.28], ["M9", 228.0, 223.78], ["M9", 225.0, 203.78], ["M9", 225.0, 206.28], ["M9", 225.0, 208.78], ["M9", 225.0, 211.28], ["M9", 225.0, 213.78], ["M9", 225.0, 216.28], ["M9", 225.0, 218.78], ["M9", 225.0, 221.28], ["M9", 225.0, 223.78], ["M9", 222.0, 203.78], ["M9", 222.0, 206.28], ["M9", 222.0, 208.78], ["M9", 222.0, 211.28], ["M9", 222.0, 213.78], ["M9", 222.0, 216.28], ["M9", 222.0, 218.78], ["M9", 222.0, 221.28], ["M9", 222.0, 223.78], ["M9", 219.0, 203.78], ["M9", 219.0, 206.28], ["M9", 219.0, 208.78], ["M9", 219.0, 211.28], ["M9", 219.0, 213.78], ["M9", 219.0, 216.28], ["M9", 219.0, 218.78], ["M9", 219.0, 221.28], ["M9", 219.0, 223.78]]
sources.VSS = [["M9", 37.5, 53.78], ["M9", 37.5, 56.28], ["M9", 37.5, 58.78], ["M9", 37.5, 61.28], ["M9", 37.5, 63.78], ["M9", 37.5, 66.28], ["M9", 37.5, 68.78], ["M9", 37.5, 71.28], ["M9", 37.5, 73.78], ["M9", 34.5, 53.78], ["M9", 34.5, 56.28], ["M9", 34.5, 58.78], ["M9", 34.5, 61.28], ["M9", 34.5, 63.78], ["M9", 34.5, 66.28], ["M9", 34.5, 68.78], ["M9", 34.5, 71.28], ["M9", 34.5, 73.78], ["M9", 31.5, 53.78], ["M9", 31.5, 56.28], ["M9", 31.5, 58.78], ["M9", 31.5, 61.28], ["M9", 31.5, 63.78], ["M9", 31.5, 66.28], ["M9", 31.5, 68.78], ["M9", 31.5, 71.28], ["M9", 31.5, 73.78], ["M9", 28.5, 53.78], ["M9", 28.5, 56.28], ["M9", 28.5, 58.78], ["M9", 28.5, 61.28], ["M9", 28.5, 63.78], ["M9", 28.5, 66.28], ["M9", 28.5, 68.78], ["M9", 28.5, 71.28], ["M9", 28.5, 73.78], ["M9", 25.5, 53.78], ["M9", 25.5, 56.28], ["M9", 25.5, 58.78], ["M9", 25.5, 61.28], ["M9", 25.5, 63.78], ["M9", 25.5, 66.28], ["M9", 25.5, 68.78], ["M9", 25.5, 71.28], ["M9", 25.5, 73.78], ["M9", 22.5, 53.78], ["M9", 22.5, 56.28], ["M9", 22.5, 58.78], ["M9", 22.5, 61.28], ["M9", 22.5, 63.78], ["M9", 22.5, 66.28], ["M9", 22.5, 68.78], ["M9", 22.5, 71.28], ["M9", 22.5, 73.78], ["M9", 19.5, 53.78], ["M9", 19.5, 56.28], ["M9", 19.5, 58.78], ["M9", 19.5, 61.28], ["M9", 19.5, 63.78], ["M9", 19.5, 66.28], ["M9", 19.5, 68.78], ["M9", 19.5, 71.28], ["M9", 19.5, 73.78], ["M9", 37.5, 153.78], ["M9", 37.5, 156.28], ["M9", 37.5, 158.78], ["M9", 37.5, 161.28], ["M9", 37.5, 163.78], ["M9", 37.5, 166.28], ["M9", 37.5, 168.78], ["M9", 37.5, 171.28], ["M9", 37.5, 173.78], ["M9", 34.5, 153.78], ["M9", 34.5, 156.28], ["M9", 34.5, 158.78], ["M9", 34.5, 161.28], ["M9", 34.5, 163.78], ["M9", 34.5, 166.28], ["M9", 34.5, 168.78], ["M9", 34.5, 171.28], ["M9", 34.5, 173.78], ["M9", 31.5, 153.78], ["M9", 31.5, 156.28], ["M9", 31.5, 158.78], ["M9", 31.5, 161.28], ["M9", 31.5, 163.78], ["M9", 31.5, 166.28], ["M9", 31.5, 168.78], ["M9", 31.5, 171.28], ["M9", 31.5, 173.78], ["M9", 28.5, 153.78], ["M9", 28.5, 156.28], ["M9", 28.5, 158.78], ["M9", 28.5, 161.28], ["M9", 28.5, 163.78], ["M9", 28.5, 166.28], ["M9", 28.5, 168.78], ["M9", 28.5, 171.28], ["M9", 28.5, 173.78], ["M9", 25.5, 153.78], ["M9", 25.5, 156.28], ["M9", 25.5, 158.78], ["M9", 25.5, 161.28], ["M9", 25.5, 163.78], ["M9", 25.5, 166.28], ["M9", 25.5, 168.78], ["M9", 25.5, 171.28], ["M9", 25.5, 173.78], ["M9", 22.5, 153.78], ["M9", 22.5, 156.28], ["M9", 22.5, 158.78], ["M9", 22.5, 161.28], ["M9", 22.5, 163.78], ["M9", 22.5, 166.28], ["M9", 22.5, 168.78], ["M9", 22.5, 171.28], ["M9", 22.5, 173.78], ["M9", 19.5, 153.78], ["M9", 19.5, 156.28], ["M9", 19.5, 158.78], ["M9", 19.5, 161.28], ["M9", 19.5, 163.78], ["M9", 19.5, 166.28], ["M9", 19.5, 168.78], ["M9", 19.5, 171.28], ["M9", 19.5, 173.78], ["M9", 37.5, 253.78], ["M9", 37.5, 256.28], ["M9", 37.5, 258.78], ["M9", 37.5, 261.28], ["M9", 37.5, 263.78], ["M9", 37.5, 266.28], ["M9", 37.5, 268.78], ["M9", 37.5, 271.28], ["M9", 37.5, 273.78], ["M9", 34.5, 253.78], ["M9", 34.5, 256.28], ["M9", 34.5, 258.78], ["M9", 34.5, 261.28], ["M9", 34.5, 263.78], ["M9", 34.5, 266.28], ["M9", 34.5, 268.78], ["M9", 34.5, 271.28], ["M9", 34.5, 273.78], ["M9", 31.5, 253.78], ["M9", 31.5, 256.28], ["M9", 31.5, 258.78], ["M9", 31.5, 261.28], ["M9", 31.5, 263.78], ["M9", 31.5, 266.28], ["M9", 31.5, 268.78], ["M9", 31.5, 271.28], ["M9", 31.5, 273.78], ["M9", 28.5, 253.78], ["M9", 28.5, 256.28], ["M9", 28.5, 258.78], ["M9", 28.5, 261.28], ["M9", 28.5, 263.78], ["M9", 28.5, 266.28], ["M9", 28.5, 268.78], ["M9", 28.5, 271.28], ["M9", 28.5, 273.78], ["M9", 25.5, 253.78], ["M9", 25.5, 256.28], ["M9", 25.5, 258.78], ["M9", 25.5, 261.28], ["M9", 25.5, 263.78], ["M9", 25.5, 266.28], ["M9", 25.5, 268.78], ["M9", 25.5, 271.28], ["M9", 25.5, 273.78], ["M9", 22.5, 253.78], ["M9", 22.5, 256.28], ["M9", 22.5, 258.78], ["M9", 22.5, 261.28], ["M9", 22.5, 263.78], ["M9", 22.5, 266.28], ["M9", 22.5, 268.78], ["M9", 22.5, 271.28], ["M9", 22.5, 273.78], ["M9", 19.5, 253.78], ["M9", 19.5, 256.28], ["M9", 19.5, 258.78], ["M9", 19.5, 261.28], ["M9", 19.5, 263.78], ["M9", 19.5, 266.28], ["M9", 19.5, 268.78], ["M9", 19.5, 271.28], ["M9", 19.5, 273.78], ["M9", 85.5, 3.78], ["M9", 85.5, 6.28], ["M9", 85.5, 8.78], ["M9", 85.5, 11.28], ["M9", 85.5, 13.78], ["M9", 85.5, 16.28], ["M9", 85.5, 18.78], ["M9", 85.5, 21.28], ["M9", 85.5, 23.78], ["M9", 82.5, 3.78], ["M9", 82.5, 6.28], ["M9", 82.5, 8.78], ["M9", 82.5, 11.28], ["M9", 82.5, 13.78], ["M9", 82.5, 16.28], ["M9", 82.5, 18.78], ["M9", 82.5, 21.28], ["M9", 82.5, 23.78], ["M9", 79.5, 3.78], ["M9", 79.5, 6.28], ["M9", 79.5, 8.78], ["M9", 79.5, 11.28], ["M9", 79.5, 13.78], ["M9", 79.5, 16.28], ["M9", 79.5, 18.78], ["M9", 79.5, 21.28], ["M9", 79.5, 23.78], ["M9", 76.5, 3.78], ["M9", 76.5, 6.28], ["M9", 76.5, 8.78], ["M9", 76.5, 11.28], ["M9", 76.5, 13.78], ["M9", 76.5, 16.28], ["M9", 76.5, 18.78], ["M9", 76.5, 21.28], ["M9", 76.5, 23.78], ["M9", 73.5, 3.78], ["M9", 73.5, 6.28], ["M9", 73.5, 8.78], ["M9", 73.5, 11.28], ["M9", 73.5, 13.78], ["M9", 73.5, 16.28], ["M9", 73.5, 18.78], ["M9", 73.5, 21.28], ["M9", 73.5, 23.78], ["M9", 70.5, 3.78], ["M9", 70.5, 6.28], ["M9", 70.5, 8.78], ["M9", 70.5, 11.28], ["M9", 70.5, 13.78], ["M9", 70.5, 16.28], ["M9", 70.5, 18.78], ["M9", 70.5, 21.28], ["M9", 70.5, 23.78], ["M9", 85.5, 103.78], ["M9", 85.5, 106.28], ["M9", 85.5, 108.78], ["M9", 85.5, 111.28], ["M9", 85.5, 113.78], ["M9", 85.5, 116.28], ["M9", 85.5, 118.78], ["M9", 85.5, 121.28], ["M9", 85.5, 123.78], ["M9", 82.5, 103.78], ["M9", 82.5, 106.28], ["M9", 82.5, 108.78], ["M9", 82.5, 111.28], ["M9", 82.5, 113.78], ["M9", 82.5, 116.28], ["M9", 82.5, 118.78], ["M9", 82.5, 121.28], ["M9", 82.5, 123.78], ["M9", 79.5, 103.78], ["M9", 79.5, 106.28], ["M9", 79.5, 108.78], ["M9", 79.5, 111.28], ["M9", 79.5, 113.78], ["M9", 79.5, 116.28], ["M9", 79.5, 118.78], ["M9", 79.5, 121.28], ["M9", 79.5, 123.78], ["M9", 76.5, 103.78], ["M9", 76.5, 106.28], ["M9", 76.5, 108.78], ["M9", 76.5, 111.28], ["M9", 76.5, 113.78], ["M9", 76.5, 116.28], ["M9", 76.5, 118.78], ["M9", 76.5, 121.28], ["M9", 76.5, 123.78], ["M9", 73.5, 103.78], ["M9", 73.5, 106.28], ["M9", 73.5, 108.78], ["M9", 73.5, 111.28], ["M9", 73.5, 113.78], ["M9", 73.5, 116.28], ["M9", 73.5, 118.78], ["M9", 73.5, 121.28], ["M9", 73.5, 123.78], ["M9", 70.5, 103.78], ["M9", 70.5, 106.28], ["M9", 70.5, 108.78], ["M9", 70.5, 111.28], ["M9", 70.5, 113.78], ["M9", 70.5, 116.28], ["M9", 70.5, 118.78], ["M9", 70.5, 121.28], ["M9", 70.5, 123.78], ["M9", 85.5, 203.78], ["M9", 85.5, 206.28], ["M9", 85.5, 208.78], ["M9", 85.5, 211.28], ["M9", 85.5, 213.78], ["M9", 85.5, 216.28], ["M9", 85.5, 218.78], ["M9", 85.5, 221.28], ["M9", 85.5, 223.78], ["M9", 82.5, 203.78], ["M9", 82.5, 206.28], ["M9", 82.5, 208.78], ["M9", 82.5, 211.28], ["M9", 82.5, 213.78], ["M9", 82.5, 216.28], ["M9", 82.5, 218.78], ["M9", 82.5, 221.28], ["M9", 82.5, 223.78], ["M9", 79.5, 203.78], ["M9", 79.5, 206.28], ["M9", 79.5, 208.78], ["M9", 79.5, 211.28], ["M9", 79.5, 213.78], ["M9", 79.5, 216.28], ["M9", 79.5, 218.78], ["M9", 79.5, 221.28], ["M9", 79.5, 223.78], ["M9", 76.5, 203.78], ["M9", 76.5, 206.28], ["M9", 76.5, 208.78], ["M9", 76.5, 211.28], ["M9", 76.5, 213.78], ["M9", 76.5, 216.28], ["M9", 76.5, 218.78], ["M9", 76.5, 221.28], ["M9", 76.5, 223.78], ["M9", 73.5, 203.78], ["M9", 73.5, 206.28], ["M9", 73.5, 208.78], ["M9", 73.5, 211.28], ["M9", 73.5, 213.78], ["M9", 73.5, 216.28], ["M9", 73.5, 218.78], ["M9", 73.5, 221.28], ["M9", 73.5, 223.78], ["M9", 70.5, 203.78], ["M9", 70.5, 206.28], ["M9", 70.5, 208.78], ["M9", 70.5, 211.28], ["M9", 70.5, 213.78], ["M9", 70.5, 216.28], ["M9", 70.5, 218.78], ["M9", 70.5, 221.28], ["M9", 70.5, 223.78], ["M9", 136.5, 53.78], ["M9", 136.5, 56.28], ["M9", 136.5, 58.78], ["M9", 136.5, 61.28], ["M9", 136.5, 63.78], ["M9", 136.5, 66.28], ["M9", 136.5, 68.78], ["M9", 136.5, 71.28], ["M9", 136.5, 73.78], ["M9", 133.5, 53.78], ["M9", 133.5, 56.28], ["M9", 133.5, 58.78], ["M9", 133.5, 61.28], ["M9", 133.5, 63.78], ["M9", 133.5, 66.28], ["M9", 133.5, 68.78], ["M9", 133.5, 71.28], ["M9", 133.5, 73.78], ["M9", 130.5, 53.78], ["M9", 130.5, 56.28], ["M9", 130.5, 58.78], ["M9", 130.5, 61.28], ["M9", 130.5, 63.78], ["M9", 130.5, 66.28], ["M9", 130.5, 68.78], ["M9", 130.5, 71.28], ["M9", 130.5, 73.78], ["M9", 127.5, 53.78], ["M9", 127.5, 56.28], ["M9", 127.5, 58.78], ["M9", 127.5, 61.28], ["M9", 127.5, 63.78], ["M9", 127.5, 66.28], ["M9", 127.5, 68.78], ["M9", 127.5, 71.28], ["M9", 127.5, 73.78], ["M9", 124.5, 53.78], ["M9", 124.5, 56.28], ["M9", 124.5, 58.78], ["M9", 124.5, 61.28], ["M9", 124.5, 63.78], ["M9", 124.5, 66.28], ["M9", 124.5, 68.78], ["M9", 124.5, 71.28], ["M9", 124.5, 73.78], ["M9", 121.5, 53.78], ["M9", 121.5, 56.28], ["M9", 121.5, 58.78], ["M9", 121.5, 61.28], ["M9", 121.5, 63.78], ["M9", 121.5, 66.28], ["M9", 121.5, 68.78], ["M9", 121.5, 71.28], ["M9", 121.5, 73.78], ["M9", 118.5, 53.78], ["M9", 118.5, 56.28], ["M9", 118.5, 58.78], ["M9", 118.5, 61.28], ["M9", 118.5, 63.78], ["M9", 118.5, 66.28], ["M9", 118.5, 68.78], ["M9", 118.5, 71.28], ["M9", 118.5, 73.78], ["M9", 136.5, 153.78], ["M9", 136.5, 156.28], ["M9", 136.5, 158.78], ["M9", 136.5, 161.28], ["M9", 136.5, 163.78], ["M9", 136.5, 166.28], ["M9", 136.5, 168.78], ["M9", 136.5, 171.28], ["M9", 136.5, 173.78], ["M9", 133.5, 153.78], ["M9", 133.5, 156.28], ["M9", 133.5, 158.78], ["M9", 133.5, 161.28], ["M9", 133.5, 163.78], ["M9", 133.5, 166.28], ["M9", 133.5, 168.78], ["M9", 133.5, 171.28], ["M9", 133.5, 173.78], ["M9", 130.5, 153.78], ["M9", 130.5, 156.28], ["M9", 130.5, 158.78], ["M9", 130.5, 161.28], ["M9", 130.5, 163.78], ["M9", 130.5, 166.28], ["M9", 130.5, 168.78], ["M9", 130.5, 171.28], ["M9", 130.5, 173.78], ["M9", 127.5, 153.78], ["M9", 127.5, 156.28], ["M9", 127.5, 158.78], ["M9", 127.5, 161.28], ["M9", 127.5, 163.78], ["M9", 127.5, 166.28], ["M9", 127.5, 168.78], ["M9", 127.5, 171.28], ["M9", 127.5, 173.78], ["M9", 124.5, 153.78], ["M9", 124.5, 156.28], ["M9", 124.5, 158.78], ["M9", 124.5, 161.28], ["M9", 124.5, 163.78], ["M9", 124.5, 166.28], ["M9", 124.5, 168.78], ["M9", 124.5, 171.28], ["M9", 124.5, 173.78], ["M9", 121.5, 153.78], ["M9", 121.5, 156.28], ["M9", 121.5, 158.78], ["M9", 121.5, 161.28], ["M9", 121.5, 163.78], ["M9", 121.5, 166.28], ["M9", 121.5, 168.78], ["M9", 121.5, 171.28], ["M9", 121.5, 173.78], ["M9", 118.5, 153.78], ["M9", 118.5, 156.28], ["M9", 118.5, 158.78], ["M9", 118.5, 161.28], ["M9", 118.5, 163.78], ["M9", 118.5, 166.28], ["M9", 118.5, 168.78], ["M9", 118.5, 171.28], ["M9", 118.5, 173.78], ["M9", 136.5, 253.78], ["M9", 136.5, 256.28], ["M9", 136.5, 258.78], ["M9", 136.5, 261.28], ["M9", 136.5, 263.78], ["M9", 136.5, 266.28], ["M9", 136.5, 268.78], ["M9", 136.5, 271.28], ["M9", 136.5, 273.78], ["M9", 133.5, 253.78], ["M9", 133.5, 256.28], ["M9", 133.5, 258.78], ["M9", 133.5, 261.28], ["M9", 133.5, 263.78], ["M9", 133.5, 266.28], ["M9", 133.5, 268.78], ["M9", 133.5, 271.28], ["M9", 133.5, 273.78], ["M9", 130.5, 253.78], ["M9", 130.5, 256.28], ["M9", 130.5, 258.78], ["M9", 130.5, 261.28], ["M9", 130.5, 263.78], ["M9", 130.5, 266.28], ["M9", 130.5, 268.78], ["M9", 130.5, 271.28], ["M9", 130.5, 273.78], ["M9", 127.5, 253.78], ["M9", 127.5, 256.28], ["M9", 127.5, 258.78], ["M9", 127.5, 261.28], ["M9", 127.5, 263.78], ["M9", 127.5, 266.28], ["M9", 127.5, 268.78], ["M9", 127.5, 271.28], ["M9", 127.5, 273.78], ["M9", 124.5, 253.78], ["M9", 124.5, 256.28], ["M9", 124.5, 258.78], ["M9", 124.5, 261.28], ["M9", 124.5, 263.78], ["M9", 124.5, 266.28], ["M9", 124.5, 268.78], ["M9", 124.5, 271.28], ["M9", 124.5, 273.78], ["M9", 121.5, 253.78], ["M9", 121.5, 256.28], ["M9", 121.5, 258.78], ["M9", 121.5, 261.28], ["M9", 121.5, 263.78], ["M9", 121.5, 266.28], ["M9", 121.5, 268.78], ["M9", 121.5, 271.28], ["M9", 121.5, 273.78], ["M9", 118.5, 253.78], ["M9", 118.5, 256.28], ["M9", 118.5, 258.78], ["M9", 118.5, 261.28], ["M9", 118.5, 263.78], ["M9", 118.5, 266.28], ["M9", 118.5, 268.78], ["M9", 118.5, 271.28], ["M9", 118.5, 273.78], ["M9", 187.5, 3.78], ["M9", 187.5, 6.28], ["M9", 187.5, 8.78], ["M9", 187.5, 11.28], ["M9", 187.5, 13.78], ["M9", 187.5, 16.28], ["M9", 187.5, 18.78], ["M9", 187.5, 21.28], ["M9", 187.5, 23.78], ["M9", 184.5, 3.78], ["M9", 184.5, 6.28], ["M9", 184.5, 8.78], ["M9", 184.5, 11.28], ["M9", 184.5, 13.78], ["M9", 184.5, 16.28], ["M9", 184.5, 18.78], ["M9", 184.5, 21.28], ["M9", 184.5, 23.78], ["M9", 181.5, 3.78], ["M9", 181.5, 6.28], ["M9", 181.5, 8.78], ["M9", 181.5, 11.28], ["M9", 181.5, 13.78], ["M9", 181.5, 16.28], ["M9", 181.5, 18.78], ["M9", 181.5, 21.28], ["M9", 181.5, 23.78], ["M9", 178.5, 3.78], ["M9", 178.5, 6.28], ["M9", 178.5, 8.78], ["M9", 178.5, 11.28], ["M9", 178.5, 13.78], ["M9", 178.5, 16.28], ["M9", 178.5, 18.78], ["M9", 178.5, 21.28], ["M9", 178.5, 23.78], ["M9", 175.5, 3.78], ["M9", 175.5, 6.28], ["M9", 175.5, 8.78], ["M9", 175.5, 11.28], ["M9", 175.5, 13.78], ["M9", 175.5, 16.28], ["M9", 175.5, 18.78], ["M9", 175.5, 21.28], ["M9", 175.5, 23.78], ["M9", 172.5, 3.78], ["M9", 172.5, 6.28], ["M9", 172.5, 8.78], ["M9", 172.5, 11.28], ["M9", 172.5, 13.78], ["M9", 172.5, 16.28], ["M9", 172.5, 18.78], ["M9", 172.5, 21.28], ["M9", 172.5, 23.78], ["M9", 169.5, 3.78], ["M9", 169.5, 6.28], ["M9", 169.5, 8.78], ["M9", 169.5, 11.28], ["M9", 169.5, 13.78], ["M9", 169.5, 16.28], ["M9", 169.5, 18.78], ["M9", 169.5, 21.28], ["M9", 169.5, 23.78], ["M9", 187.5, 103.78], ["M9", 187.5, 106.28], ["M9", 187.5, 108.78], ["M9", 187.5, 111.28], ["M9", 187.5, 113.78], ["M9", 187.5, 116.28], ["M9", 187.5, 118.78], ["M9", 187.5, 121.28], ["M9", 187.5, 123.78], ["M9", 184.5, 103.78], ["M9", 184.5, 106.28], ["M9", 184.5, 108.78], ["M9", 184.5, 111.28], ["M9", 184.5, 113.78], ["M9", 184.5, 116.28], ["M9", 184.5, 118.78], ["M9", 184.5, 121.28], ["M9", 184.5, 123.78], ["M9", 181.5, 103.78], ["M9", 181.5, 106.28], ["M9", 181.5, 108.78], ["M9", 181.5, 111.28], ["M9", 181.5, 113.78], ["M9", 181.5, 116.28], ["M9", 181.5, 118.78], ["M9", 181.5, 121.28], ["M9", 181.5, 123.78], ["M9", 178.5, 103.78], ["M9", 178.5, 106.28], ["M9", 178.5, 108.78], ["M9", 178.5, 111.28], ["M9", 178.5, 113.78], ["M9", 178.5, 116.28], ["M9", 178.5, 118.78], ["M9", 178.5, 121.28], ["M9", 178.5, 123.78], ["M9", 175.5, 103.78], ["M9", 175.5, 106.28], ["M9", 175.5, 108.78], ["M9", 175.5, 111.28], ["M9", 175.5, 113.78], ["M9", 175.5, 116.28], ["M9", 175.5, 118.78], ["M9", 175.5, 121.28], ["M9", 175.5, 123.78], ["M9", 172.5, 103.78], ["M9", 172.5, 106.28], ["M9", 172.5, 108.78], ["M9", 172.5, 111.28], ["M9", 172.5, 113.78], ["M9", 172.5, 116.28], ["M9", 172.5, 118.78], ["M9", 172.5, 121.28], ["M9", 172.5, 123.78], ["M9", 169.5, 103.78], ["M9", 169.5, 106.28], ["M9", 169.5, 108.78], ["M9", 169.5, 111.28], ["M9", 169.5, 113.78], ["M9", 169.5, 116.28], ["M9", 169.5, 118.78], ["M9", 169.5, 121.28], ["M9", 169.5, 123.78], ["M9", 187.5, 203.78], ["M9", 187.5, 206.28], ["M9", 187.5, 208.78], ["M9", 187.5, 211.28], ["M9", 187.5, 213.78], ["M9", 187.5, 216.28], ["M9", 187.5, 218.78], ["M9", 187.5, 221.28], ["M9", 187.5, 223.78], ["M9", 184.5, 203.78], ["M9", 184.5, 206.28], ["M9", 184.5, 208.78], ["M9", 184.5, 211.28], ["M9", 184.5, 213.78], ["M9", 184.5, 216.28], ["M9", 184.5, 218.78], ["M9", 184.5, 221.28], ["M9", 184.5, 223.78], ["M9", 181.5, 203.78], ["M9", 181.5, 206.28], ["M9", 181.5, 208.78], ["M9", 181.5, 211.28], ["M9", 181.5, 213.78], ["M9", 181.5, 216.28], ["M9", 181.5, 218.78], ["M9", 181.5, 221.28], ["M9", 181.5, 223.78], ["M9", 178.5, 203.78], ["M9", 178.5, 206.28], ["M9", 178.5, 208.78], ["M9", 178.5, 211.28], ["M9", 178.5, 213.78], ["M9", 178.5, 216.28], ["M9", 178.5, 218.78], ["M9", 178.5, 221.28], ["M9", 178.5, 223.78], ["M9", 175.5, 203.78], ["M9", 175.5, 206.28], ["M9", 175.5, 208.78], ["M9", 175.5, 211.28], ["M9", 175.5, 213.78], ["M9", 175.5, 216.28], ["M9", 175.5, 218.78], ["M9", 175.5, 221.28], ["M9", 175.5, 223.78], ["M9", 172.5, 203.78], ["M9", 172.5, 206.28], ["M9", 172.5, 208.78], ["M9", 172.5, 211.28], ["M9", 172.5, 213.78], ["M9", 172.5, 216.28], ["M9", 172.5, 218.78], ["M9", 172.5, 221.28], ["M9", 172.5, 223.78], ["M9", 169.5, 203.78], ["M9", 169.5, 206.28], ["M9", 169.5, 208.78], ["M9", 169.5, 211.28], ["M9", 169.5, 213.78], ["M9", 169.5, 216.28], ["M9", 169.5, 218.78], ["M9", 169.5, 221.28], ["M9", 169.5, 223.78], ["M9", 235.5, 53.78], ["M9", 235.5, 56.28], ["M9", 235.5, 58.78], ["M9", 235.5, 61.28], ["M9", 235.5, 63.78], ["M9", 235.5, 66.28], ["M9", 235.5, 68.78], ["M9", 235.5, 71.28], ["M9", 235.5, 73.78], ["M9", 232.5, 53.78], ["M9", 232.5, 56.28], ["M9", 232.5, 58.78], ["M9", 232.5, 61.28], ["M9", 232.5, 63.78], ["M9", 232.5, 66.28], ["M9", 232.5, 68.78], ["M9", 232.5, 71.28], ["M9", 232.5, 73.78], ["M9", 229.5, 53.78], ["M9", 229.5, 56.28], ["M9", 229.5, 58.78], ["M9", 229.5, 61.28], ["M9", 229.5, 63.78], ["M9", 229.5, 66.28], ["M9", 229.5, 68.78], ["M9", 229.5, 71.28], ["M9", 229.5, 73.78], ["M9", 226.5, 53.78], ["M9", 226.5, 56.28], ["M9", 226.5, 58.78], ["M9", 226.5, 61.28], ["M9", 226.5, 63.78], ["M9", 226.5, 66.28], ["M9", 226.5, 68.78], ["M9", 226.5, 71.28], ["M9", 226.5, 73.78], ["M9", 223.5, 53.78], ["M9", 223.5, 56.28], ["M9", 223.5, 58.78], ["M9", 223.5, 61.28], ["M9", 223.5, 63.78], ["M9", 223.5, 66.28], ["M9", 223.5, 68.78], ["M9", 223.5, 71.28], ["M9", 223.5, 73.78], ["M9", 220.5, 53.78], ["M9", 220.5, 56.28], ["M9", 220.5, 58.78], ["M9", 220.5, 61.28], ["M9", 220.5, 63.78], ["M9", 220.5, 66.28], ["M9", 220.5, 68.78], ["M9", 220.5, 71.28], ["M9", 220.5, 73.78], ["M9", 235.5, 153.78], ["M9", 235.5, 156.28], ["M9", 235.5, 158.78], ["M9", 235.5, 161.28], ["M9", 235.5, 163.78], ["M9", 235.5, 166.28], ["M9", 235.5, 168.78], ["M9", 235.5, 171.28], ["M9", 235.5, 173.78], ["M9", 232.5, 153.78], ["M9", 232.5, 156.28], ["M9", 232.5, 158.78], ["M9", 232.5, 161.28], ["M9", 232.5, 163.78], ["M9", 232.5, 166.28], ["M9", 232.5, 168.78], ["M9", 232.5, 171.28], ["M9", 232.5, 173.78], ["M9", 229.5, 153.78], ["M9", 229.5, 156.28], ["M9", 229.5, 158.78], ["M9", 229.5, 161.28], ["M9", 229.5, 163.78], ["M9", 229.5, 166.28], ["M9", 229.5, 168.78], ["M9", 229.5, 171.28], ["M9", 229.5, 173.78], ["M9", 226.5, 153.78], ["M9", 226.5, 156.28], ["M9", 226.5, 158.78], ["M9", 226.5, 161.28], ["M9", 226.5, 163.78], ["M9", 226.5, 166.28], ["M9", 226.5, 168.78], ["M9", 226.5, 171.28], ["M9", 226.5, 173.78], ["M9", 223.5, 153.78], ["M9", 223.5, 156.28], ["M9", 223.5, 158.78], ["M9", 223.5, 161.28], ["M9", 223.5, 163.78], ["M9", 223.5, 166.28], ["M9", 223.5, 168.78], ["M9", 223.5, 171.28], ["M9", 223.5, 173.78], ["M9", 220.5, 153.78], ["M9", 220.5, 156.28], ["M9", 220.5, 158.78], ["M9", 220.5, 161.28], ["M9", 220.5, 163.78], ["M9", 220.5, 166.28], ["M9", 220.5, 168.78], ["M9", 220.5, 171.28], ["M9", 220.5, 173.78], ["M9", 235.5, 253.78], ["M9", 235.5, 256.28], ["M9", 235.5, 258.78], ["M9", 235.5, 261.28], ["M9", 235.5, 263.78], ["M9", 235.5, 266.28], ["M9", 235.5, 268.78], ["M9", 235.5, 271.28], ["M9", 235.5, 273.78], ["M9", 232.5, 253.78], ["M9", 232.5, 256.28], ["M9", 232.5, 258.78], ["M9", 232.5, 261.28], ["M9", 232.5, 263.78], ["M9", 232.5, 266.28], ["M9", 232.5, 268.78], ["M9", 232.5, 271.28], ["M9", 232.5, 273.78], ["M9", 229.5, 253.78], ["M9", 229.5, 256.28], ["M9", 229.5, 258.78], ["M9", 229.5, 261.28], ["M9", 229.5, 263.78], ["M9", 229.5, 266.28], ["M9", 229.5, 268.78], ["M9", 229.5, 271.28], ["M9", 229.5, 273.78], ["M9", 226.5, 253.78], ["M9", 226.5, 256.28], ["M9", 226.5, 258.78], ["M9", 226.5, 261.28], ["M9", 226.5, 263.78], ["M9", 226.5, 266.28], ["M9", 226.5, 268.78], ["M9", 226.5, 271.28], ["M9", 226.5, 273.78], ["M9", 223.5, 253.78], ["M9", 223.5, 256.28], ["M9", 223.5, 258.78], ["M9", 223.5, 261.28], ["M9", 223.5, 263.78], ["M9", 223.5, 266.28], ["M9", 223.5, 268.78], ["M9", 223.5, 271.28], ["M9", 223.5, 273.78], ["M9", 220.5, 253.78], ["M9", 220.5, 256.28], ["M9", 220.5, 258.78], ["M9", 220.5, 261.28], ["M9", 220.5, 263.78], ["M9", 220.5, 266.28], ["M9", 220.5, 268.78], ["M9", 220.5, 271.28], ["M9", 220.5, 273.78]]
