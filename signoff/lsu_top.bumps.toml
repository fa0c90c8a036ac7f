# written by signoff/bumps.py; do not edit
# a 16 um pad for each bump, fed at points 4 um apart on the three M9 straps under it
[power.sources]
VDD = [
    ["M9", 17.5, 17.0],
    ["M9", 17.5, 21.0],
    ["M9", 17.5, 25.0],
    ["M9", 17.5, 29.0],
    ["M9", 17.5, 33.0],
    ["M9", 23.5, 17.0],
    ["M9", 23.5, 21.0],
    ["M9", 23.5, 25.0],
    ["M9", 23.5, 29.0],
    ["M9", 23.5, 33.0],
    ["M9", 29.5, 17.0],
    ["M9", 29.5, 21.0],
    ["M9", 29.5, 25.0],
    ["M9", 29.5, 29.0],
    ["M9", 29.5, 33.0],
    ["M9", 17.5, 117.0],
    ["M9", 17.5, 121.0],
    ["M9", 17.5, 125.0],
    ["M9", 17.5, 129.0],
    ["M9", 17.5, 133.0],
    ["M9", 23.5, 117.0],
    ["M9", 23.5, 121.0],
    ["M9", 23.5, 125.0],
    ["M9", 23.5, 129.0],
    ["M9", 23.5, 133.0],
    ["M9", 29.5, 117.0],
    ["M9", 29.5, 121.0],
    ["M9", 29.5, 125.0],
    ["M9", 29.5, 129.0],
    ["M9", 29.5, 133.0],
    ["M9", 17.5, 217.0],
    ["M9", 17.5, 221.0],
    ["M9", 17.5, 225.0],
    ["M9", 17.5, 229.0],
    ["M9", 17.5, 233.0],
    ["M9", 23.5, 217.0],
    ["M9", 23.5, 221.0],
    ["M9", 23.5, 225.0],
    ["M9", 23.5, 229.0],
    ["M9", 23.5, 233.0],
    ["M9", 29.5, 217.0],
    ["M9", 29.5, 221.0],
    ["M9", 29.5, 225.0],
    ["M9", 29.5, 229.0],
    ["M9", 29.5, 233.0],
    ["M9", 17.5, 317.0],
    ["M9", 17.5, 321.0],
    ["M9", 17.5, 325.0],
    ["M9", 17.5, 329.0],
    ["M9", 17.5, 333.0],
    ["M9", 23.5, 317.0],
    ["M9", 23.5, 321.0],
    ["M9", 23.5, 325.0],
    ["M9", 23.5, 329.0],
    ["M9", 23.5, 333.0],
    ["M9", 29.5, 317.0],
    ["M9", 29.5, 321.0],
    ["M9", 29.5, 325.0],
    ["M9", 29.5, 329.0],
    ["M9", 29.5, 333.0],
    ["M9", 17.5, 417.0],
    ["M9", 17.5, 421.0],
    ["M9", 17.5, 425.0],
    ["M9", 17.5, 429.0],
    ["M9", 17.5, 433.0],
    ["M9", 23.5, 417.0],
    ["M9", 23.5, 421.0],
    ["M9", 23.5, 425.0],
    ["M9", 23.5, 429.0],
    ["M9", 23.5, 433.0],
    ["M9", 29.5, 417.0],
    ["M9", 29.5, 421.0],
    ["M9", 29.5, 425.0],
    ["M9", 29.5, 429.0],
    ["M9", 29.5, 433.0],
    ["M9", 17.5, 517.0],
    ["M9", 17.5, 521.0],
    ["M9", 17.5, 525.0],
    ["M9", 17.5, 529.0],
    ["M9", 23.5, 517.0],
    ["M9", 23.5, 521.0],
    ["M9", 23.5, 525.0],
    ["M9", 23.5, 529.0],
    ["M9", 29.5, 517.0],
    ["M9", 29.5, 521.0],
    ["M9", 29.5, 525.0],
    ["M9", 29.5, 529.0],
    ["M9", 67.5, 67.0],
    ["M9", 67.5, 71.0],
    ["M9", 67.5, 75.0],
    ["M9", 67.5, 79.0],
    ["M9", 67.5, 83.0],
    ["M9", 73.5, 67.0],
    ["M9", 73.5, 71.0],
    ["M9", 73.5, 75.0],
    ["M9", 73.5, 79.0],
    ["M9", 73.5, 83.0],
    ["M9", 79.5, 67.0],
    ["M9", 79.5, 71.0],
    ["M9", 79.5, 75.0],
    ["M9", 79.5, 79.0],
    ["M9", 79.5, 83.0],
    ["M9", 67.5, 167.0],
    ["M9", 67.5, 171.0],
    ["M9", 67.5, 175.0],
    ["M9", 67.5, 179.0],
    ["M9", 67.5, 183.0],
    ["M9", 73.5, 167.0],
    ["M9", 73.5, 171.0],
    ["M9", 73.5, 175.0],
    ["M9", 73.5, 179.0],
    ["M9", 73.5, 183.0],
    ["M9", 79.5, 167.0],
    ["M9", 79.5, 171.0],
    ["M9", 79.5, 175.0],
    ["M9", 79.5, 179.0],
    ["M9", 79.5, 183.0],
    ["M9", 67.5, 267.0],
    ["M9", 67.5, 271.0],
    ["M9", 67.5, 275.0],
    ["M9", 67.5, 279.0],
    ["M9", 67.5, 283.0],
    ["M9", 73.5, 267.0],
    ["M9", 73.5, 271.0],
    ["M9", 73.5, 275.0],
    ["M9", 73.5, 279.0],
    ["M9", 73.5, 283.0],
    ["M9", 79.5, 267.0],
    ["M9", 79.5, 271.0],
    ["M9", 79.5, 275.0],
    ["M9", 79.5, 279.0],
    ["M9", 79.5, 283.0],
    ["M9", 67.5, 367.0],
    ["M9", 67.5, 371.0],
    ["M9", 67.5, 375.0],
    ["M9", 67.5, 379.0],
    ["M9", 67.5, 383.0],
    ["M9", 73.5, 367.0],
    ["M9", 73.5, 371.0],
    ["M9", 73.5, 375.0],
    ["M9", 73.5, 379.0],
    ["M9", 73.5, 383.0],
    ["M9", 79.5, 367.0],
    ["M9", 79.5, 371.0],
    ["M9", 79.5, 375.0],
    ["M9", 79.5, 379.0],
    ["M9", 79.5, 383.0],
    ["M9", 67.5, 467.0],
    ["M9", 67.5, 471.0],
    ["M9", 67.5, 475.0],
    ["M9", 67.5, 479.0],
    ["M9", 67.5, 483.0],
    ["M9", 73.5, 467.0],
    ["M9", 73.5, 471.0],
    ["M9", 73.5, 475.0],
    ["M9", 73.5, 479.0],
    ["M9", 73.5, 483.0],
    ["M9", 79.5, 467.0],
    ["M9", 79.5, 471.0],
    ["M9", 79.5, 475.0],
    ["M9", 79.5, 479.0],
    ["M9", 79.5, 483.0],
    ["M9", 117.5, 17.0],
    ["M9", 117.5, 21.0],
    ["M9", 117.5, 25.0],
    ["M9", 117.5, 29.0],
    ["M9", 117.5, 33.0],
    ["M9", 123.5, 17.0],
    ["M9", 123.5, 21.0],
    ["M9", 123.5, 25.0],
    ["M9", 123.5, 29.0],
    ["M9", 123.5, 33.0],
    ["M9", 129.5, 17.0],
    ["M9", 129.5, 21.0],
    ["M9", 129.5, 25.0],
    ["M9", 129.5, 29.0],
    ["M9", 129.5, 33.0],
    ["M9", 117.5, 117.0],
    ["M9", 117.5, 121.0],
    ["M9", 117.5, 125.0],
    ["M9", 117.5, 129.0],
    ["M9", 117.5, 133.0],
    ["M9", 123.5, 117.0],
    ["M9", 123.5, 121.0],
    ["M9", 123.5, 125.0],
    ["M9", 123.5, 129.0],
    ["M9", 123.5, 133.0],
    ["M9", 129.5, 117.0],
    ["M9", 129.5, 121.0],
    ["M9", 129.5, 125.0],
    ["M9", 129.5, 129.0],
    ["M9", 129.5, 133.0],
    ["M9", 117.5, 217.0],
    ["M9", 117.5, 221.0],
    ["M9", 117.5, 225.0],
    ["M9", 117.5, 229.0],
    ["M9", 117.5, 233.0],
    ["M9", 123.5, 217.0],
    ["M9", 123.5, 221.0],
    ["M9", 123.5, 225.0],
    ["M9", 123.5, 229.0],
    ["M9", 123.5, 233.0],
    ["M9", 129.5, 217.0],
    ["M9", 129.5, 221.0],
    ["M9", 129.5, 225.0],
    ["M9", 129.5, 229.0],
    ["M9", 129.5, 233.0],
    ["M9", 117.5, 317.0],
    ["M9", 117.5, 321.0],
    ["M9", 117.5, 325.0],
    ["M9", 117.5, 329.0],
    ["M9", 117.5, 333.0],
    ["M9", 123.5, 317.0],
    ["M9", 123.5, 321.0],
    ["M9", 123.5, 325.0],
    ["M9", 123.5, 329.0],
    ["M9", 123.5, 333.0],
    ["M9", 129.5, 317.0],
    ["M9", 129.5, 321.0],
    ["M9", 129.5, 325.0],
    ["M9", 129.5, 329.0],
    ["M9", 129.5, 333.0],
    ["M9", 117.5, 417.0],
    ["M9", 117.5, 421.0],
    ["M9", 117.5, 425.0],
    ["M9", 117.5, 429.0],
    ["M9", 117.5, 433.0],
    ["M9", 123.5, 417.0],
    ["M9", 123.5, 421.0],
    ["M9", 123.5, 425.0],
    ["M9", 123.5, 429.0],
    ["M9", 123.5, 433.0],
    ["M9", 129.5, 417.0],
    ["M9", 129.5, 421.0],
    ["M9", 129.5, 425.0],
    ["M9", 129.5, 429.0],
    ["M9", 129.5, 433.0],
    ["M9", 117.5, 517.0],
    ["M9", 117.5, 521.0],
    ["M9", 117.5, 525.0],
    ["M9", 117.5, 529.0],
    ["M9", 123.5, 517.0],
    ["M9", 123.5, 521.0],
    ["M9", 123.5, 525.0],
    ["M9", 123.5, 529.0],
    ["M9", 129.5, 517.0],
    ["M9", 129.5, 521.0],
    ["M9", 129.5, 525.0],
    ["M9", 129.5, 529.0],
    ["M9", 167.5, 67.0],
    ["M9", 167.5, 71.0],
    ["M9", 167.5, 75.0],
    ["M9", 167.5, 79.0],
    ["M9", 167.5, 83.0],
    ["M9", 173.5, 67.0],
    ["M9", 173.5, 71.0],
    ["M9", 173.5, 75.0],
    ["M9", 173.5, 79.0],
    ["M9", 173.5, 83.0],
    ["M9", 179.5, 67.0],
    ["M9", 179.5, 71.0],
    ["M9", 179.5, 75.0],
    ["M9", 179.5, 79.0],
    ["M9", 179.5, 83.0],
    ["M9", 167.5, 167.0],
    ["M9", 167.5, 171.0],
    ["M9", 167.5, 175.0],
    ["M9", 167.5, 179.0],
    ["M9", 167.5, 183.0],
    ["M9", 173.5, 167.0],
    ["M9", 173.5, 171.0],
    ["M9", 173.5, 175.0],
    ["M9", 173.5, 179.0],
    ["M9", 173.5, 183.0],
    ["M9", 179.5, 167.0],
    ["M9", 179.5, 171.0],
    ["M9", 179.5, 175.0],
    ["M9", 179.5, 179.0],
    ["M9", 179.5, 183.0],
    ["M9", 167.5, 267.0],
    ["M9", 167.5, 271.0],
    ["M9", 167.5, 275.0],
    ["M9", 167.5, 279.0],
    ["M9", 167.5, 283.0],
    ["M9", 173.5, 267.0],
    ["M9", 173.5, 271.0],
    ["M9", 173.5, 275.0],
    ["M9", 173.5, 279.0],
    ["M9", 173.5, 283.0],
    ["M9", 179.5, 267.0],
    ["M9", 179.5, 271.0],
    ["M9", 179.5, 275.0],
    ["M9", 179.5, 279.0],
    ["M9", 179.5, 283.0],
    ["M9", 167.5, 367.0],
    ["M9", 167.5, 371.0],
    ["M9", 167.5, 375.0],
    ["M9", 167.5, 379.0],
    ["M9", 167.5, 383.0],
    ["M9", 173.5, 367.0],
    ["M9", 173.5, 371.0],
    ["M9", 173.5, 375.0],
    ["M9", 173.5, 379.0],
    ["M9", 173.5, 383.0],
    ["M9", 179.5, 367.0],
    ["M9", 179.5, 371.0],
    ["M9", 179.5, 375.0],
    ["M9", 179.5, 379.0],
    ["M9", 179.5, 383.0],
    ["M9", 167.5, 467.0],
    ["M9", 167.5, 471.0],
    ["M9", 167.5, 475.0],
    ["M9", 167.5, 479.0],
    ["M9", 167.5, 483.0],
    ["M9", 173.5, 467.0],
    ["M9", 173.5, 471.0],
    ["M9", 173.5, 475.0],
    ["M9", 173.5, 479.0],
    ["M9", 173.5, 483.0],
    ["M9", 179.5, 467.0],
    ["M9", 179.5, 471.0],
    ["M9", 179.5, 475.0],
    ["M9", 179.5, 479.0],
    ["M9", 179.5, 483.0],
    ["M9", 217.5, 17.0],
    ["M9", 217.5, 21.0],
    ["M9", 217.5, 25.0],
    ["M9", 217.5, 29.0],
    ["M9", 217.5, 33.0],
    ["M9", 223.5, 17.0],
    ["M9", 223.5, 21.0],
    ["M9", 223.5, 25.0],
    ["M9", 223.5, 29.0],
    ["M9", 223.5, 33.0],
    ["M9", 229.5, 17.0],
    ["M9", 229.5, 21.0],
    ["M9", 229.5, 25.0],
    ["M9", 229.5, 29.0],
    ["M9", 229.5, 33.0],
    ["M9", 217.5, 117.0],
    ["M9", 217.5, 121.0],
    ["M9", 217.5, 125.0],
    ["M9", 217.5, 129.0],
    ["M9", 217.5, 133.0],
    ["M9", 223.5, 117.0],
    ["M9", 223.5, 121.0],
    ["M9", 223.5, 125.0],
    ["M9", 223.5, 129.0],
    ["M9", 223.5, 133.0],
    ["M9", 229.5, 117.0],
    ["M9", 229.5, 121.0],
    ["M9", 229.5, 125.0],
    ["M9", 229.5, 129.0],
    ["M9", 229.5, 133.0],
    ["M9", 217.5, 217.0],
    ["M9", 217.5, 221.0],
    ["M9", 217.5, 225.0],
    ["M9", 217.5, 229.0],
    ["M9", 217.5, 233.0],
    ["M9", 223.5, 217.0],
    ["M9", 223.5, 221.0],
    ["M9", 223.5, 225.0],
    ["M9", 223.5, 229.0],
    ["M9", 223.5, 233.0],
    ["M9", 229.5, 217.0],
    ["M9", 229.5, 221.0],
    ["M9", 229.5, 225.0],
    ["M9", 229.5, 229.0],
    ["M9", 229.5, 233.0],
    ["M9", 217.5, 317.0],
    ["M9", 217.5, 321.0],
    ["M9", 217.5, 325.0],
    ["M9", 217.5, 329.0],
    ["M9", 217.5, 333.0],
    ["M9", 223.5, 317.0],
    ["M9", 223.5, 321.0],
    ["M9", 223.5, 325.0],
    ["M9", 223.5, 329.0],
    ["M9", 223.5, 333.0],
    ["M9", 229.5, 317.0],
    ["M9", 229.5, 321.0],
    ["M9", 229.5, 325.0],
    ["M9", 229.5, 329.0],
    ["M9", 229.5, 333.0],
    ["M9", 217.5, 417.0],
    ["M9", 217.5, 421.0],
    ["M9", 217.5, 425.0],
    ["M9", 217.5, 429.0],
    ["M9", 217.5, 433.0],
    ["M9", 223.5, 417.0],
    ["M9", 223.5, 421.0],
    ["M9", 223.5, 425.0],
    ["M9", 223.5, 429.0],
    ["M9", 223.5, 433.0],
    ["M9", 229.5, 417.0],
    ["M9", 229.5, 421.0],
    ["M9", 229.5, 425.0],
    ["M9", 229.5, 429.0],
    ["M9", 229.5, 433.0],
    ["M9", 217.5, 517.0],
    ["M9", 217.5, 521.0],
    ["M9", 217.5, 525.0],
    ["M9", 217.5, 529.0],
    ["M9", 223.5, 517.0],
    ["M9", 223.5, 521.0],
    ["M9", 223.5, 525.0],
    ["M9", 223.5, 529.0],
    ["M9", 229.5, 517.0],
    ["M9", 229.5, 521.0],
    ["M9", 229.5, 525.0],
    ["M9", 229.5, 529.0],
    ["M9", 267.5, 67.0],
    ["M9", 267.5, 71.0],
    ["M9", 267.5, 75.0],
    ["M9", 267.5, 79.0],
    ["M9", 267.5, 83.0],
    ["M9", 273.5, 67.0],
    ["M9", 273.5, 71.0],
    ["M9", 273.5, 75.0],
    ["M9", 273.5, 79.0],
    ["M9", 273.5, 83.0],
    ["M9", 279.5, 67.0],
    ["M9", 279.5, 71.0],
    ["M9", 279.5, 75.0],
    ["M9", 279.5, 79.0],
    ["M9", 279.5, 83.0],
    ["M9", 267.5, 167.0],
    ["M9", 267.5, 171.0],
    ["M9", 267.5, 175.0],
    ["M9", 267.5, 179.0],
    ["M9", 267.5, 183.0],
    ["M9", 273.5, 167.0],
    ["M9", 273.5, 171.0],
    ["M9", 273.5, 175.0],
    ["M9", 273.5, 179.0],
    ["M9", 273.5, 183.0],
    ["M9", 279.5, 167.0],
    ["M9", 279.5, 171.0],
    ["M9", 279.5, 175.0],
    ["M9", 279.5, 179.0],
    ["M9", 279.5, 183.0],
    ["M9", 267.5, 267.0],
    ["M9", 267.5, 271.0],
    ["M9", 267.5, 275.0],
    ["M9", 267.5, 279.0],
    ["M9", 267.5, 283.0],
    ["M9", 273.5, 267.0],
    ["M9", 273.5, 271.0],
    ["M9", 273.5, 275.0],
    ["M9", 273.5, 279.0],
    ["M9", 273.5, 283.0],
    ["M9", 279.5, 267.0],
    ["M9", 279.5, 271.0],
    ["M9", 279.5, 275.0],
    ["M9", 279.5, 279.0],
    ["M9", 279.5, 283.0],
    ["M9", 267.5, 367.0],
    ["M9", 267.5, 371.0],
    ["M9", 267.5, 375.0],
    ["M9", 267.5, 379.0],
    ["M9", 267.5, 383.0],
    ["M9", 273.5, 367.0],
    ["M9", 273.5, 371.0],
    ["M9", 273.5, 375.0],
    ["M9", 273.5, 379.0],
    ["M9", 273.5, 383.0],
    ["M9", 279.5, 367.0],
    ["M9", 279.5, 371.0],
    ["M9", 279.5, 375.0],
    ["M9", 279.5, 379.0],
    ["M9", 279.5, 383.0],
    ["M9", 267.5, 467.0],
    ["M9", 267.5, 471.0],
    ["M9", 267.5, 475.0],
    ["M9", 267.5, 479.0],
    ["M9", 267.5, 483.0],
    ["M9", 273.5, 467.0],
    ["M9", 273.5, 471.0],
    ["M9", 273.5, 475.0],
    ["M9", 273.5, 479.0],
    ["M9", 273.5, 483.0],
    ["M9", 279.5, 467.0],
    ["M9", 279.5, 471.0],
    ["M9", 279.5, 475.0],
    ["M9", 279.5, 479.0],
    ["M9", 279.5, 483.0],
    ["M9", 317.5, 17.0],
    ["M9", 317.5, 21.0],
    ["M9", 317.5, 25.0],
    ["M9", 317.5, 29.0],
    ["M9", 317.5, 33.0],
    ["M9", 323.5, 17.0],
    ["M9", 323.5, 21.0],
    ["M9", 323.5, 25.0],
    ["M9", 323.5, 29.0],
    ["M9", 323.5, 33.0],
    ["M9", 329.5, 17.0],
    ["M9", 329.5, 21.0],
    ["M9", 329.5, 25.0],
    ["M9", 329.5, 29.0],
    ["M9", 329.5, 33.0],
    ["M9", 317.5, 117.0],
    ["M9", 317.5, 121.0],
    ["M9", 317.5, 125.0],
    ["M9", 317.5, 129.0],
    ["M9", 317.5, 133.0],
    ["M9", 323.5, 117.0],
    ["M9", 323.5, 121.0],
    ["M9", 323.5, 125.0],
    ["M9", 323.5, 129.0],
    ["M9", 323.5, 133.0],
    ["M9", 329.5, 117.0],
    ["M9", 329.5, 121.0],
    ["M9", 329.5, 125.0],
    ["M9", 329.5, 129.0],
    ["M9", 329.5, 133.0],
    ["M9", 317.5, 217.0],
    ["M9", 317.5, 221.0],
    ["M9", 317.5, 225.0],
    ["M9", 317.5, 229.0],
    ["M9", 317.5, 233.0],
    ["M9", 323.5, 217.0],
    ["M9", 323.5, 221.0],
    ["M9", 323.5, 225.0],
    ["M9", 323.5, 229.0],
    ["M9", 323.5, 233.0],
    ["M9", 329.5, 217.0],
    ["M9", 329.5, 221.0],
    ["M9", 329.5, 225.0],
    ["M9", 329.5, 229.0],
    ["M9", 329.5, 233.0],
    ["M9", 317.5, 317.0],
    ["M9", 317.5, 321.0],
    ["M9", 317.5, 325.0],
    ["M9", 317.5, 329.0],
    ["M9", 317.5, 333.0],
    ["M9", 323.5, 317.0],
    ["M9", 323.5, 321.0],
    ["M9", 323.5, 325.0],
    ["M9", 323.5, 329.0],
    ["M9", 323.5, 333.0],
    ["M9", 329.5, 317.0],
    ["M9", 329.5, 321.0],
    ["M9", 329.5, 325.0],
    ["M9", 329.5, 329.0],
    ["M9", 329.5, 333.0],
    ["M9", 317.5, 417.0],
    ["M9", 317.5, 421.0],
    ["M9", 317.5, 425.0],
    ["M9", 317.5, 429.0],
    ["M9", 317.5, 433.0],
    ["M9", 323.5, 417.0],
    ["M9", 323.5, 421.0],
    ["M9", 323.5, 425.0],
    ["M9", 323.5, 429.0],
    ["M9", 323.5, 433.0],
    ["M9", 329.5, 417.0],
    ["M9", 329.5, 421.0],
    ["M9", 329.5, 425.0],
    ["M9", 329.5, 429.0],
    ["M9", 329.5, 433.0],
    ["M9", 317.5, 517.0],
    ["M9", 317.5, 521.0],
    ["M9", 317.5, 525.0],
    ["M9", 317.5, 529.0],
    ["M9", 323.5, 517.0],
    ["M9", 323.5, 521.0],
    ["M9", 323.5, 525.0],
    ["M9", 323.5, 529.0],
    ["M9", 329.5, 517.0],
    ["M9", 329.5, 521.0],
    ["M9", 329.5, 525.0],
    ["M9", 329.5, 529.0],
    ["M9", 367.5, 67.0],
    ["M9", 367.5, 71.0],
    ["M9", 367.5, 75.0],
    ["M9", 367.5, 79.0],
    ["M9", 367.5, 83.0],
    ["M9", 373.5, 67.0],
    ["M9", 373.5, 71.0],
    ["M9", 373.5, 75.0],
    ["M9", 373.5, 79.0],
    ["M9", 373.5, 83.0],
    ["M9", 379.5, 67.0],
    ["M9", 379.5, 71.0],
    ["M9", 379.5, 75.0],
    ["M9", 379.5, 79.0],
    ["M9", 379.5, 83.0],
    ["M9", 367.5, 167.0],
    ["M9", 367.5, 171.0],
    ["M9", 367.5, 175.0],
    ["M9", 367.5, 179.0],
    ["M9", 367.5, 183.0],
    ["M9", 373.5, 167.0],
    ["M9", 373.5, 171.0],
    ["M9", 373.5, 175.0],
    ["M9", 373.5, 179.0],
    ["M9", 373.5, 183.0],
    ["M9", 379.5, 167.0],
    ["M9", 379.5, 171.0],
    ["M9", 379.5, 175.0],
    ["M9", 379.5, 179.0],
    ["M9", 379.5, 183.0],
    ["M9", 367.5, 267.0],
    ["M9", 367.5, 271.0],
    ["M9", 367.5, 275.0],
    ["M9", 367.5, 279.0],
    ["M9", 367.5, 283.0],
    ["M9", 373.5, 267.0],
    ["M9", 373.5, 271.0],
    ["M9", 373.5, 275.0],
    ["M9", 373.5, 279.0],
    ["M9", 373.5, 283.0],
    ["M9", 379.5, 267.0],
    ["M9", 379.5, 271.0],
    ["M9", 379.5, 275.0],
    ["M9", 379.5, 279.0],
    ["M9", 379.5, 283.0],
    ["M9", 367.5, 367.0],
    ["M9", 367.5, 371.0],
    ["M9", 367.5, 375.0],
    ["M9", 367.5, 379.0],
    ["M9", 367.5, 383.0],
    ["M9", 373.5, 367.0],
    ["M9", 373.5, 371.0],
    ["M9", 373.5, 375.0],
    ["M9", 373.5, 379.0],
    ["M9", 373.5, 383.0],
    ["M9", 379.5, 367.0],
    ["M9", 379.5, 371.0],
    ["M9", 379.5, 375.0],
    ["M9", 379.5, 379.0],
    ["M9", 379.5, 383.0],
    ["M9", 367.5, 467.0],
    ["M9", 367.5, 471.0],
    ["M9", 367.5, 475.0],
    ["M9", 367.5, 479.0],
    ["M9", 367.5, 483.0],
    ["M9", 373.5, 467.0],
    ["M9", 373.5, 471.0],
    ["M9", 373.5, 475.0],
    ["M9", 373.5, 479.0],
    ["M9", 373.5, 483.0],
    ["M9", 379.5, 467.0],
    ["M9", 379.5, 471.0],
    ["M9", 379.5, 475.0],
    ["M9", 379.5, 479.0],
    ["M9", 379.5, 483.0],
    ["M9", 417.5, 17.0],
    ["M9", 417.5, 21.0],
    ["M9", 417.5, 25.0],
    ["M9", 417.5, 29.0],
    ["M9", 417.5, 33.0],
    ["M9", 423.5, 17.0],
    ["M9", 423.5, 21.0],
    ["M9", 423.5, 25.0],
    ["M9", 423.5, 29.0],
    ["M9", 423.5, 33.0],
    ["M9", 429.5, 17.0],
    ["M9", 429.5, 21.0],
    ["M9", 429.5, 25.0],
    ["M9", 429.5, 29.0],
    ["M9", 429.5, 33.0],
    ["M9", 417.5, 117.0],
    ["M9", 417.5, 121.0],
    ["M9", 417.5, 125.0],
    ["M9", 417.5, 129.0],
    ["M9", 417.5, 133.0],
    ["M9", 423.5, 117.0],
    ["M9", 423.5, 121.0],
    ["M9", 423.5, 125.0],
    ["M9", 423.5, 129.0],
    ["M9", 423.5, 133.0],
    ["M9", 429.5, 117.0],
    ["M9", 429.5, 121.0],
    ["M9", 429.5, 125.0],
    ["M9", 429.5, 129.0],
    ["M9", 429.5, 133.0],
    ["M9", 417.5, 217.0],
    ["M9", 417.5, 221.0],
    ["M9", 417.5, 225.0],
    ["M9", 417.5, 229.0],
    ["M9", 417.5, 233.0],
    ["M9", 423.5, 217.0],
    ["M9", 423.5, 221.0],
    ["M9", 423.5, 225.0],
    ["M9", 423.5, 229.0],
    ["M9", 423.5, 233.0],
    ["M9", 429.5, 217.0],
    ["M9", 429.5, 221.0],
    ["M9", 429.5, 225.0],
    ["M9", 429.5, 229.0],
    ["M9", 429.5, 233.0],
    ["M9", 417.5, 317.0],
    ["M9", 417.5, 321.0],
    ["M9", 417.5, 325.0],
    ["M9", 417.5, 329.0],
    ["M9", 417.5, 333.0],
    ["M9", 423.5, 317.0],
    ["M9", 423.5, 321.0],
    ["M9", 423.5, 325.0],
    ["M9", 423.5, 329.0],
    ["M9", 423.5, 333.0],
    ["M9", 429.5, 317.0],
    ["M9", 429.5, 321.0],
    ["M9", 429.5, 325.0],
    ["M9", 429.5, 329.0],
    ["M9", 429.5, 333.0],
    ["M9", 417.5, 417.0],
    ["M9", 417.5, 421.0],
    ["M9", 417.5, 425.0],
    ["M9", 417.5, 429.0],
    ["M9", 417.5, 433.0],
    ["M9", 423.5, 417.0],
    ["M9", 423.5, 421.0],
    ["M9", 423.5, 425.0],
    ["M9", 423.5, 429.0],
    ["M9", 423.5, 433.0],
    ["M9", 429.5, 417.0],
    ["M9", 429.5, 421.0],
    ["M9", 429.5, 425.0],
    ["M9", 429.5, 429.0],
    ["M9", 429.5, 433.0],
    ["M9", 417.5, 517.0],
    ["M9", 417.5, 521.0],
    ["M9", 417.5, 525.0],
    ["M9", 417.5, 529.0],
    ["M9", 423.5, 517.0],
    ["M9", 423.5, 521.0],
    ["M9", 423.5, 525.0],
    ["M9", 423.5, 529.0],
    ["M9", 429.5, 517.0],
    ["M9", 429.5, 521.0],
    ["M9", 429.5, 525.0],
    ["M9", 429.5, 529.0],
    ["M9", 467.5, 67.0],
    ["M9", 467.5, 71.0],
    ["M9", 467.5, 75.0],
    ["M9", 467.5, 79.0],
    ["M9", 467.5, 83.0],
    ["M9", 473.5, 67.0],
    ["M9", 473.5, 71.0],
    ["M9", 473.5, 75.0],
    ["M9", 473.5, 79.0],
    ["M9", 473.5, 83.0],
    ["M9", 479.5, 67.0],
    ["M9", 479.5, 71.0],
    ["M9", 479.5, 75.0],
    ["M9", 479.5, 79.0],
    ["M9", 479.5, 83.0],
    ["M9", 467.5, 167.0],
    ["M9", 467.5, 171.0],
    ["M9", 467.5, 175.0],
    ["M9", 467.5, 179.0],
    ["M9", 467.5, 183.0],
    ["M9", 473.5, 167.0],
    ["M9", 473.5, 171.0],
    ["M9", 473.5, 175.0],
    ["M9", 473.5, 179.0],
    ["M9", 473.5, 183.0],
    ["M9", 479.5, 167.0],
    ["M9", 479.5, 171.0],
    ["M9", 479.5, 175.0],
    ["M9", 479.5, 179.0],
    ["M9", 479.5, 183.0],
    ["M9", 517.5, 17.0],
    ["M9", 517.5, 21.0],
    ["M9", 517.5, 25.0],
    ["M9", 517.5, 29.0],
    ["M9", 517.5, 33.0],
    ["M9", 523.5, 17.0],
    ["M9", 523.5, 21.0],
    ["M9", 523.5, 25.0],
    ["M9", 523.5, 29.0],
    ["M9", 523.5, 33.0],
    ["M9", 529.5, 17.0],
    ["M9", 529.5, 21.0],
    ["M9", 529.5, 25.0],
    ["M9", 529.5, 29.0],
    ["M9", 529.5, 33.0],
    ["M9", 517.5, 117.0],
    ["M9", 517.5, 121.0],
    ["M9", 517.5, 125.0],
    ["M9", 517.5, 129.0],
    ["M9", 517.5, 133.0],
    ["M9", 523.5, 117.0],
    ["M9", 523.5, 121.0],
    ["M9", 523.5, 125.0],
    ["M9", 523.5, 129.0],
    ["M9", 523.5, 133.0],
    ["M9", 529.5, 117.0],
    ["M9", 529.5, 121.0],
    ["M9", 529.5, 125.0],
    ["M9", 529.5, 129.0],
    ["M9", 529.5, 133.0],
    ["M9", 567.5, 67.0],
    ["M9", 567.5, 71.0],
    ["M9", 567.5, 75.0],
    ["M9", 567.5, 79.0],
    ["M9", 567.5, 83.0],
    ["M9", 573.5, 67.0],
    ["M9", 573.5, 71.0],
    ["M9", 573.5, 75.0],
    ["M9", 573.5, 79.0],
    ["M9", 573.5, 83.0],
    ["M9", 579.5, 67.0],
    ["M9", 579.5, 71.0],
    ["M9", 579.5, 75.0],
    ["M9", 579.5, 79.0],
    ["M9", 579.5, 83.0],
    ["M9", 567.5, 167.0],
    ["M9", 567.5, 171.0],
    ["M9", 567.5, 175.0],
    ["M9", 567.5, 179.0],
    ["M9", 567.5, 183.0],
    ["M9", 573.5, 167.0],
    ["M9", 573.5, 171.0],
    ["M9", 573.5, 175.0],
    ["M9", 573.5, 179.0],
    ["M9", 573.5, 183.0],
    ["M9", 579.5, 167.0],
    ["M9", 579.5, 171.0],
    ["M9", 579.5, 175.0],
    ["M9", 579.5, 179.0],
    ["M9", 579.5, 183.0],
    ["M9", 617.5, 17.0],
    ["M9", 617.5, 21.0],
    ["M9", 617.5, 25.0],
    ["M9", 617.5, 29.0],
    ["M9", 617.5, 33.0],
    ["M9", 623.5, 17.0],
    ["M9", 623.5, 21.0],
    ["M9", 623.5, 25.0],
    ["M9", 623.5, 29.0],
    ["M9", 623.5, 33.0],
    ["M9", 629.5, 17.0],
    ["M9", 629.5, 21.0],
    ["M9", 629.5, 25.0],
    ["M9", 629.5, 29.0],
    ["M9", 629.5, 33.0],
    ["M9", 617.5, 117.0],
    ["M9", 617.5, 121.0],
    ["M9", 617.5, 125.0],
    ["M9", 617.5, 129.0],
    ["M9", 617.5, 133.0],
    ["M9", 623.5, 117.0],
    ["M9", 623.5, 121.0],
    ["M9", 623.5, 125.0],
    ["M9", 623.5, 129.0],
    ["M9", 623.5, 133.0],
    ["M9", 629.5, 117.0],
    ["M9", 629.5, 121.0],
    ["M9", 629.5, 125.0],
    ["M9", 629.5, 129.0],
    ["M9", 629.5, 133.0],
    ["M9", 667.5, 67.0],
    ["M9", 667.5, 71.0],
    ["M9", 667.5, 75.0],
    ["M9", 667.5, 79.0],
    ["M9", 667.5, 83.0],
    ["M9", 673.5, 67.0],
    ["M9", 673.5, 71.0],
    ["M9", 673.5, 75.0],
    ["M9", 673.5, 79.0],
    ["M9", 673.5, 83.0],
    ["M9", 679.5, 67.0],
    ["M9", 679.5, 71.0],
    ["M9", 679.5, 75.0],
    ["M9", 679.5, 79.0],
    ["M9", 679.5, 83.0],
    ["M9", 667.5, 167.0],
    ["M9", 667.5, 171.0],
    ["M9", 667.5, 175.0],
    ["M9", 667.5, 179.0],
    ["M9", 667.5, 183.0],
    ["M9", 673.5, 167.0],
    ["M9", 673.5, 171.0],
    ["M9", 673.5, 175.0],
    ["M9", 673.5, 179.0],
    ["M9", 673.5, 183.0],
    ["M9", 679.5, 167.0],
    ["M9", 679.5, 171.0],
    ["M9", 679.5, 175.0],
    ["M9", 679.5, 179.0],
    ["M9", 679.5, 183.0],
    ["M9", 717.5, 17.0],
    ["M9", 717.5, 21.0],
    ["M9", 717.5, 25.0],
    ["M9", 717.5, 29.0],
    ["M9", 717.5, 33.0],
    ["M9", 723.5, 17.0],
    ["M9", 723.5, 21.0],
    ["M9", 723.5, 25.0],
    ["M9", 723.5, 29.0],
    ["M9", 723.5, 33.0],
    ["M9", 729.5, 17.0],
    ["M9", 729.5, 21.0],
    ["M9", 729.5, 25.0],
    ["M9", 729.5, 29.0],
    ["M9", 729.5, 33.0],
    ["M9", 717.5, 117.0],
    ["M9", 717.5, 121.0],
    ["M9", 717.5, 125.0],
    ["M9", 717.5, 129.0],
    ["M9", 717.5, 133.0],
    ["M9", 723.5, 117.0],
    ["M9", 723.5, 121.0],
    ["M9", 723.5, 125.0],
    ["M9", 723.5, 129.0],
    ["M9", 723.5, 133.0],
    ["M9", 729.5, 117.0],
    ["M9", 729.5, 121.0],
    ["M9", 729.5, 125.0],
    ["M9", 729.5, 129.0],
    ["M9", 729.5, 133.0],
    ["M9", 767.5, 67.0],
    ["M9", 767.5, 71.0],
    ["M9", 767.5, 75.0],
    ["M9", 767.5, 79.0],
    ["M9", 767.5, 83.0],
    ["M9", 773.5, 67.0],
    ["M9", 773.5, 71.0],
    ["M9", 773.5, 75.0],
    ["M9", 773.5, 79.0],
    ["M9", 773.5, 83.0],
    ["M9", 779.5, 67.0],
    ["M9", 779.5, 71.0],
    ["M9", 779.5, 75.0],
    ["M9", 779.5, 79.0],
    ["M9", 779.5, 83.0],
    ["M9", 767.5, 167.0],
    ["M9", 767.5, 171.0],
    ["M9", 767.5, 175.0],
    ["M9", 767.5, 179.0],
    ["M9", 767.5, 183.0],
    ["M9", 773.5, 167.0],
    ["M9", 773.5, 171.0],
    ["M9", 773.5, 175.0],
    ["M9", 773.5, 179.0],
    ["M9", 773.5, 183.0],
    ["M9", 779.5, 167.0],
    ["M9", 779.5, 171.0],
    ["M9", 779.5, 175.0],
    ["M9", 779.5, 179.0],
    ["M9", 779.5, 183.0],
]
VSS = [
    ["M9", 20.5, 67.0],
    ["M9", 20.5, 71.0],
    ["M9", 20.5, 75.0],
    ["M9", 20.5, 79.0],
    ["M9", 20.5, 83.0],
    ["M9", 26.5, 67.0],
    ["M9", 26.5, 71.0],
    ["M9", 26.5, 75.0],
    ["M9", 26.5, 79.0],
    ["M9", 26.5, 83.0],
    ["M9", 32.5, 67.0],
    ["M9", 32.5, 71.0],
    ["M9", 32.5, 75.0],
    ["M9", 32.5, 79.0],
    ["M9", 32.5, 83.0],
    ["M9", 20.5, 167.0],
    ["M9", 20.5, 171.0],
    ["M9", 20.5, 175.0],
    ["M9", 20.5, 179.0],
    ["M9", 20.5, 183.0],
    ["M9", 26.5, 167.0],
    ["M9", 26.5, 171.0],
    ["M9", 26.5, 175.0],
    ["M9", 26.5, 179.0],
    ["M9", 26.5, 183.0],
    ["M9", 32.5, 167.0],
    ["M9", 32.5, 171.0],
    ["M9", 32.5, 175.0],
    ["M9", 32.5, 179.0],
    ["M9", 32.5, 183.0],
    ["M9", 20.5, 267.0],
    ["M9", 20.5, 271.0],
    ["M9", 20.5, 275.0],
    ["M9", 20.5, 279.0],
    ["M9", 20.5, 283.0],
    ["M9", 26.5, 267.0],
    ["M9", 26.5, 271.0],
    ["M9", 26.5, 275.0],
    ["M9", 26.5, 279.0],
    ["M9", 26.5, 283.0],
    ["M9", 32.5, 267.0],
    ["M9", 32.5, 271.0],
    ["M9", 32.5, 275.0],
    ["M9", 32.5, 279.0],
    ["M9", 32.5, 283.0],
    ["M9", 20.5, 367.0],
    ["M9", 20.5, 371.0],
    ["M9", 20.5, 375.0],
    ["M9", 20.5, 379.0],
    ["M9", 20.5, 383.0],
    ["M9", 26.5, 367.0],
    ["M9", 26.5, 371.0],
    ["M9", 26.5, 375.0],
    ["M9", 26.5, 379.0],
    ["M9", 26.5, 383.0],
    ["M9", 32.5, 367.0],
    ["M9", 32.5, 371.0],
    ["M9", 32.5, 375.0],
    ["M9", 32.5, 379.0],
    ["M9", 32.5, 383.0],
    ["M9", 20.5, 467.0],
    ["M9", 20.5, 471.0],
    ["M9", 20.5, 475.0],
    ["M9", 20.5, 479.0],
    ["M9", 20.5, 483.0],
    ["M9", 26.5, 467.0],
    ["M9", 26.5, 471.0],
    ["M9", 26.5, 475.0],
    ["M9", 26.5, 479.0],
    ["M9", 26.5, 483.0],
    ["M9", 32.5, 467.0],
    ["M9", 32.5, 471.0],
    ["M9", 32.5, 475.0],
    ["M9", 32.5, 479.0],
    ["M9", 32.5, 483.0],
    ["M9", 70.5, 17.0],
    ["M9", 70.5, 21.0],
    ["M9", 70.5, 25.0],
    ["M9", 70.5, 29.0],
    ["M9", 70.5, 33.0],
    ["M9", 76.5, 17.0],
    ["M9", 76.5, 21.0],
    ["M9", 76.5, 25.0],
    ["M9", 76.5, 29.0],
    ["M9", 76.5, 33.0],
    ["M9", 82.5, 17.0],
    ["M9", 82.5, 21.0],
    ["M9", 82.5, 25.0],
    ["M9", 82.5, 29.0],
    ["M9", 82.5, 33.0],
    ["M9", 70.5, 117.0],
    ["M9", 70.5, 121.0],
    ["M9", 70.5, 125.0],
    ["M9", 70.5, 129.0],
    ["M9", 70.5, 133.0],
    ["M9", 76.5, 117.0],
    ["M9", 76.5, 121.0],
    ["M9", 76.5, 125.0],
    ["M9", 76.5, 129.0],
    ["M9", 76.5, 133.0],
    ["M9", 82.5, 117.0],
    ["M9", 82.5, 121.0],
    ["M9", 82.5, 125.0],
    ["M9", 82.5, 129.0],
    ["M9", 82.5, 133.0],
    ["M9", 70.5, 217.0],
    ["M9", 70.5, 221.0],
    ["M9", 70.5, 225.0],
    ["M9", 70.5, 229.0],
    ["M9", 70.5, 233.0],
    ["M9", 76.5, 217.0],
    ["M9", 76.5, 221.0],
    ["M9", 76.5, 225.0],
    ["M9", 76.5, 229.0],
    ["M9", 76.5, 233.0],
    ["M9", 82.5, 217.0],
    ["M9", 82.5, 221.0],
    ["M9", 82.5, 225.0],
    ["M9", 82.5, 229.0],
    ["M9", 82.5, 233.0],
    ["M9", 70.5, 317.0],
    ["M9", 70.5, 321.0],
    ["M9", 70.5, 325.0],
    ["M9", 70.5, 329.0],
    ["M9", 70.5, 333.0],
    ["M9", 76.5, 317.0],
    ["M9", 76.5, 321.0],
    ["M9", 76.5, 325.0],
    ["M9", 76.5, 329.0],
    ["M9", 76.5, 333.0],
    ["M9", 82.5, 317.0],
    ["M9", 82.5, 321.0],
    ["M9", 82.5, 325.0],
    ["M9", 82.5, 329.0],
    ["M9", 82.5, 333.0],
    ["M9", 70.5, 417.0],
    ["M9", 70.5, 421.0],
    ["M9", 70.5, 425.0],
    ["M9", 70.5, 429.0],
    ["M9", 70.5, 433.0],
    ["M9", 76.5, 417.0],
    ["M9", 76.5, 421.0],
    ["M9", 76.5, 425.0],
    ["M9", 76.5, 429.0],
    ["M9", 76.5, 433.0],
    ["M9", 82.5, 417.0],
    ["M9", 82.5, 421.0],
    ["M9", 82.5, 425.0],
    ["M9", 82.5, 429.0],
    ["M9", 82.5, 433.0],
    ["M9", 70.5, 517.0],
    ["M9", 70.5, 521.0],
    ["M9", 70.5, 525.0],
    ["M9", 70.5, 529.0],
    ["M9", 76.5, 517.0],
    ["M9", 76.5, 521.0],
    ["M9", 76.5, 525.0],
    ["M9", 76.5, 529.0],
    ["M9", 82.5, 517.0],
    ["M9", 82.5, 521.0],
    ["M9", 82.5, 525.0],
    ["M9", 82.5, 529.0],
    ["M9", 120.5, 67.0],
    ["M9", 120.5, 71.0],
    ["M9", 120.5, 75.0],
    ["M9", 120.5, 79.0],
    ["M9", 120.5, 83.0],
    ["M9", 126.5, 67.0],
    ["M9", 126.5, 71.0],
    ["M9", 126.5, 75.0],
    ["M9", 126.5, 79.0],
    ["M9", 126.5, 83.0],
    ["M9", 132.5, 67.0],
    ["M9", 132.5, 71.0],
    ["M9", 132.5, 75.0],
    ["M9", 132.5, 79.0],
    ["M9", 132.5, 83.0],
    ["M9", 120.5, 167.0],
    ["M9", 120.5, 171.0],
    ["M9", 120.5, 175.0],
    ["M9", 120.5, 179.0],
    ["M9", 120.5, 183.0],
    ["M9", 126.5, 167.0],
    ["M9", 126.5, 171.0],
    ["M9", 126.5, 175.0],
    ["M9", 126.5, 179.0],
    ["M9", 126.5, 183.0],
    ["M9", 132.5, 167.0],
    ["M9", 132.5, 171.0],
    ["M9", 132.5, 175.0],
    ["M9", 132.5, 179.0],
    ["M9", 132.5, 183.0],
    ["M9", 120.5, 267.0],
    ["M9", 120.5, 271.0],
    ["M9", 120.5, 275.0],
    ["M9", 120.5, 279.0],
    ["M9", 120.5, 283.0],
    ["M9", 126.5, 267.0],
    ["M9", 126.5, 271.0],
    ["M9", 126.5, 275.0],
    ["M9", 126.5, 279.0],
    ["M9", 126.5, 283.0],
    ["M9", 132.5, 267.0],
    ["M9", 132.5, 271.0],
    ["M9", 132.5, 275.0],
    ["M9", 132.5, 279.0],
    ["M9", 132.5, 283.0],
    ["M9", 120.5, 367.0],
    ["M9", 120.5, 371.0],
    ["M9", 120.5, 375.0],
    ["M9", 120.5, 379.0],
    ["M9", 120.5, 383.0],
    ["M9", 126.5, 367.0],
    ["M9", 126.5, 371.0],
    ["M9", 126.5, 375.0],
    ["M9", 126.5, 379.0],
    ["M9", 126.5, 383.0],
    ["M9", 132.5, 367.0],
    ["M9", 132.5, 371.0],
    ["M9", 132.5, 375.0],
    ["M9", 132.5, 379.0],
    ["M9", 132.5, 383.0],
    ["M9", 120.5, 467.0],
    ["M9", 120.5, 471.0],
    ["M9", 120.5, 475.0],
    ["M9", 120.5, 479.0],
    ["M9", 120.5, 483.0],
    ["M9", 126.5, 467.0],
    ["M9", 126.5, 471.0],
    ["M9", 126.5, 475.0],
    ["M9", 126.5, 479.0],
    ["M9", 126.5, 483.0],
    ["M9", 132.5, 467.0],
    ["M9", 132.5, 471.0],
    ["M9", 132.5, 475.0],
    ["M9", 132.5, 479.0],
    ["M9", 132.5, 483.0],
    ["M9", 170.5, 17.0],
    ["M9", 170.5, 21.0],
    ["M9", 170.5, 25.0],
    ["M9", 170.5, 29.0],
    ["M9", 170.5, 33.0],
    ["M9", 176.5, 17.0],
    ["M9", 176.5, 21.0],
    ["M9", 176.5, 25.0],
    ["M9", 176.5, 29.0],
    ["M9", 176.5, 33.0],
    ["M9", 182.5, 17.0],
    ["M9", 182.5, 21.0],
    ["M9", 182.5, 25.0],
    ["M9", 182.5, 29.0],
    ["M9", 182.5, 33.0],
    ["M9", 170.5, 117.0],
    ["M9", 170.5, 121.0],
    ["M9", 170.5, 125.0],
    ["M9", 170.5, 129.0],
    ["M9", 170.5, 133.0],
    ["M9", 176.5, 117.0],
    ["M9", 176.5, 121.0],
    ["M9", 176.5, 125.0],
    ["M9", 176.5, 129.0],
    ["M9", 176.5, 133.0],
    ["M9", 182.5, 117.0],
    ["M9", 182.5, 121.0],
    ["M9", 182.5, 125.0],
    ["M9", 182.5, 129.0],
    ["M9", 182.5, 133.0],
    ["M9", 170.5, 217.0],
    ["M9", 170.5, 221.0],
    ["M9", 170.5, 225.0],
    ["M9", 170.5, 229.0],
    ["M9", 170.5, 233.0],
    ["M9", 176.5, 217.0],
    ["M9", 176.5, 221.0],
    ["M9", 176.5, 225.0],
    ["M9", 176.5, 229.0],
    ["M9", 176.5, 233.0],
    ["M9", 182.5, 217.0],
    ["M9", 182.5, 221.0],
    ["M9", 182.5, 225.0],
    ["M9", 182.5, 229.0],
    ["M9", 182.5, 233.0],
    ["M9", 170.5, 317.0],
    ["M9", 170.5, 321.0],
    ["M9", 170.5, 325.0],
    ["M9", 170.5, 329.0],
    ["M9", 170.5, 333.0],
    ["M9", 176.5, 317.0],
    ["M9", 176.5, 321.0],
    ["M9", 176.5, 325.0],
    ["M9", 176.5, 329.0],
    ["M9", 176.5, 333.0],
    ["M9", 182.5, 317.0],
    ["M9", 182.5, 321.0],
    ["M9", 182.5, 325.0],
    ["M9", 182.5, 329.0],
    ["M9", 182.5, 333.0],
    ["M9", 170.5, 417.0],
    ["M9", 170.5, 421.0],
    ["M9", 170.5, 425.0],
    ["M9", 170.5, 429.0],
    ["M9", 170.5, 433.0],
    ["M9", 176.5, 417.0],
    ["M9", 176.5, 421.0],
    ["M9", 176.5, 425.0],
    ["M9", 176.5, 429.0],
    ["M9", 176.5, 433.0],
    ["M9", 182.5, 417.0],
    ["M9", 182.5, 421.0],
    ["M9", 182.5, 425.0],
    ["M9", 182.5, 429.0],
    ["M9", 182.5, 433.0],
    ["M9", 170.5, 517.0],
    ["M9", 170.5, 521.0],
    ["M9", 170.5, 525.0],
    ["M9", 170.5, 529.0],
    ["M9", 176.5, 517.0],
    ["M9", 176.5, 521.0],
    ["M9", 176.5, 525.0],
    ["M9", 176.5, 529.0],
    ["M9", 182.5, 517.0],
    ["M9", 182.5, 521.0],
    ["M9", 182.5, 525.0],
    ["M9", 182.5, 529.0],
    ["M9", 220.5, 67.0],
    ["M9", 220.5, 71.0],
    ["M9", 220.5, 75.0],
    ["M9", 220.5, 79.0],
    ["M9", 220.5, 83.0],
    ["M9", 226.5, 67.0],
    ["M9", 226.5, 71.0],
    ["M9", 226.5, 75.0],
    ["M9", 226.5, 79.0],
    ["M9", 226.5, 83.0],
    ["M9", 232.5, 67.0],
    ["M9", 232.5, 71.0],
    ["M9", 232.5, 75.0],
    ["M9", 232.5, 79.0],
    ["M9", 232.5, 83.0],
    ["M9", 220.5, 167.0],
    ["M9", 220.5, 171.0],
    ["M9", 220.5, 175.0],
    ["M9", 220.5, 179.0],
    ["M9", 220.5, 183.0],
    ["M9", 226.5, 167.0],
    ["M9", 226.5, 171.0],
    ["M9", 226.5, 175.0],
    ["M9", 226.5, 179.0],
    ["M9", 226.5, 183.0],
    ["M9", 232.5, 167.0],
    ["M9", 232.5, 171.0],
    ["M9", 232.5, 175.0],
    ["M9", 232.5, 179.0],
    ["M9", 232.5, 183.0],
    ["M9", 220.5, 267.0],
    ["M9", 220.5, 271.0],
    ["M9", 220.5, 275.0],
    ["M9", 220.5, 279.0],
    ["M9", 220.5, 283.0],
    ["M9", 226.5, 267.0],
    ["M9", 226.5, 271.0],
    ["M9", 226.5, 275.0],
    ["M9", 226.5, 279.0],
    ["M9", 226.5, 283.0],
    ["M9", 232.5, 267.0],
    ["M9", 232.5, 271.0],
    ["M9", 232.5, 275.0],
    ["M9", 232.5, 279.0],
    ["M9", 232.5, 283.0],
    ["M9", 220.5, 367.0],
    ["M9", 220.5, 371.0],
    ["M9", 220.5, 375.0],
    ["M9", 220.5, 379.0],
    ["M9", 220.5, 383.0],
    ["M9", 226.5, 367.0],
    ["M9", 226.5, 371.0],
    ["M9", 226.5, 375.0],
    ["M9", 226.5, 379.0],
    ["M9", 226.5, 383.0],
    ["M9", 232.5, 367.0],
    ["M9", 232.5, 371.0],
    ["M9", 232.5, 375.0],
    ["M9", 232.5, 379.0],
    ["M9", 232.5, 383.0],
    ["M9", 220.5, 467.0],
    ["M9", 220.5, 471.0],
    ["M9", 220.5, 475.0],
    ["M9", 220.5, 479.0],
    ["M9", 220.5, 483.0],
    ["M9", 226.5, 467.0],
    ["M9", 226.5, 471.0],
    ["M9", 226.5, 475.0],
    ["M9", 226.5, 479.0],
    ["M9", 226.5, 483.0],
    ["M9", 232.5, 467.0],
    ["M9", 232.5, 471.0],
    ["M9", 232.5, 475.0],
    ["M9", 232.5, 479.0],
    ["M9", 232.5, 483.0],
    ["M9", 270.5, 17.0],
    ["M9", 270.5, 21.0],
    ["M9", 270.5, 25.0],
    ["M9", 270.5, 29.0],
    ["M9", 270.5, 33.0],
    ["M9", 276.5, 17.0],
    ["M9", 276.5, 21.0],
    ["M9", 276.5, 25.0],
    ["M9", 276.5, 29.0],
    ["M9", 276.5, 33.0],
    ["M9", 282.5, 17.0],
    ["M9", 282.5, 21.0],
    ["M9", 282.5, 25.0],
    ["M9", 282.5, 29.0],
    ["M9", 282.5, 33.0],
    ["M9", 270.5, 117.0],
    ["M9", 270.5, 121.0],
    ["M9", 270.5, 125.0],
    ["M9", 270.5, 129.0],
    ["M9", 270.5, 133.0],
    ["M9", 276.5, 117.0],
    ["M9", 276.5, 121.0],
    ["M9", 276.5, 125.0],
    ["M9", 276.5, 129.0],
    ["M9", 276.5, 133.0],
    ["M9", 282.5, 117.0],
    ["M9", 282.5, 121.0],
    ["M9", 282.5, 125.0],
    ["M9", 282.5, 129.0],
    ["M9", 282.5, 133.0],
    ["M9", 270.5, 217.0],
    ["M9", 270.5, 221.0],
    ["M9", 270.5, 225.0],
    ["M9", 270.5, 229.0],
    ["M9", 270.5, 233.0],
    ["M9", 276.5, 217.0],
    ["M9", 276.5, 221.0],
    ["M9", 276.5, 225.0],
    ["M9", 276.5, 229.0],
    ["M9", 276.5, 233.0],
    ["M9", 282.5, 217.0],
    ["M9", 282.5, 221.0],
    ["M9", 282.5, 225.0],
    ["M9", 282.5, 229.0],
    ["M9", 282.5, 233.0],
    ["M9", 270.5, 317.0],
    ["M9", 270.5, 321.0],
    ["M9", 270.5, 325.0],
    ["M9", 270.5, 329.0],
    ["M9", 270.5, 333.0],
    ["M9", 276.5, 317.0],
    ["M9", 276.5, 321.0],
    ["M9", 276.5, 325.0],
    ["M9", 276.5, 329.0],
    ["M9", 276.5, 333.0],
    ["M9", 282.5, 317.0],
    ["M9", 282.5, 321.0],
    ["M9", 282.5, 325.0],
    ["M9", 282.5, 329.0],
    ["M9", 282.5, 333.0],
    ["M9", 270.5, 417.0],
    ["M9", 270.5, 421.0],
    ["M9", 270.5, 425.0],
    ["M9", 270.5, 429.0],
    ["M9", 270.5, 433.0],
    ["M9", 276.5, 417.0],
    ["M9", 276.5, 421.0],
    ["M9", 276.5, 425.0],
    ["M9", 276.5, 429.0],
    ["M9", 276.5, 433.0],
    ["M9", 282.5, 417.0],
    ["M9", 282.5, 421.0],
    ["M9", 282.5, 425.0],
    ["M9", 282.5, 429.0],
    ["M9", 282.5, 433.0],
    ["M9", 270.5, 517.0],
    ["M9", 270.5, 521.0],
    ["M9", 270.5, 525.0],
    ["M9", 270.5, 529.0],
    ["M9", 276.5, 517.0],
    ["M9", 276.5, 521.0],
    ["M9", 276.5, 525.0],
    ["M9", 276.5, 529.0],
    ["M9", 282.5, 517.0],
    ["M9", 282.5, 521.0],
    ["M9", 282.5, 525.0],
    ["M9", 282.5, 529.0],
    ["M9", 320.5, 67.0],
    ["M9", 320.5, 71.0],
    ["M9", 320.5, 75.0],
    ["M9", 320.5, 79.0],
    ["M9", 320.5, 83.0],
    ["M9", 326.5, 67.0],
    ["M9", 326.5, 71.0],
    ["M9", 326.5, 75.0],
    ["M9", 326.5, 79.0],
    ["M9", 326.5, 83.0],
    ["M9", 332.5, 67.0],
    ["M9", 332.5, 71.0],
    ["M9", 332.5, 75.0],
    ["M9", 332.5, 79.0],
    ["M9", 332.5, 83.0],
    ["M9", 320.5, 167.0],
    ["M9", 320.5, 171.0],
    ["M9", 320.5, 175.0],
    ["M9", 320.5, 179.0],
    ["M9", 320.5, 183.0],
    ["M9", 326.5, 167.0],
    ["M9", 326.5, 171.0],
    ["M9", 326.5, 175.0],
    ["M9", 326.5, 179.0],
    ["M9", 326.5, 183.0],
    ["M9", 332.5, 167.0],
    ["M9", 332.5, 171.0],
    ["M9", 332.5, 175.0],
    ["M9", 332.5, 179.0],
    ["M9", 332.5, 183.0],
    ["M9", 320.5, 267.0],
    ["M9", 320.5, 271.0],
    ["M9", 320.5, 275.0],
    ["M9", 320.5, 279.0],
    ["M9", 320.5, 283.0],
    ["M9", 326.5, 267.0],
    ["M9", 326.5, 271.0],
    ["M9", 326.5, 275.0],
    ["M9", 326.5, 279.0],
    ["M9", 326.5, 283.0],
    ["M9", 332.5, 267.0],
    ["M9", 332.5, 271.0],
    ["M9", 332.5, 275.0],
    ["M9", 332.5, 279.0],
    ["M9", 332.5, 283.0],
    ["M9", 320.5, 367.0],
    ["M9", 320.5, 371.0],
    ["M9", 320.5, 375.0],
    ["M9", 320.5, 379.0],
    ["M9", 320.5, 383.0],
    ["M9", 326.5, 367.0],
    ["M9", 326.5, 371.0],
    ["M9", 326.5, 375.0],
    ["M9", 326.5, 379.0],
    ["M9", 326.5, 383.0],
    ["M9", 332.5, 367.0],
    ["M9", 332.5, 371.0],
    ["M9", 332.5, 375.0],
    ["M9", 332.5, 379.0],
    ["M9", 332.5, 383.0],
    ["M9", 320.5, 467.0],
    ["M9", 320.5, 471.0],
    ["M9", 320.5, 475.0],
    ["M9", 320.5, 479.0],
    ["M9", 320.5, 483.0],
    ["M9", 326.5, 467.0],
    ["M9", 326.5, 471.0],
    ["M9", 326.5, 475.0],
    ["M9", 326.5, 479.0],
    ["M9", 326.5, 483.0],
    ["M9", 332.5, 467.0],
    ["M9", 332.5, 471.0],
    ["M9", 332.5, 475.0],
    ["M9", 332.5, 479.0],
    ["M9", 332.5, 483.0],
    ["M9", 370.5, 17.0],
    ["M9", 370.5, 21.0],
    ["M9", 370.5, 25.0],
    ["M9", 370.5, 29.0],
    ["M9", 370.5, 33.0],
    ["M9", 376.5, 17.0],
    ["M9", 376.5, 21.0],
    ["M9", 376.5, 25.0],
    ["M9", 376.5, 29.0],
    ["M9", 376.5, 33.0],
    ["M9", 382.5, 17.0],
    ["M9", 382.5, 21.0],
    ["M9", 382.5, 25.0],
    ["M9", 382.5, 29.0],
    ["M9", 382.5, 33.0],
    ["M9", 370.5, 117.0],
    ["M9", 370.5, 121.0],
    ["M9", 370.5, 125.0],
    ["M9", 370.5, 129.0],
    ["M9", 370.5, 133.0],
    ["M9", 376.5, 117.0],
    ["M9", 376.5, 121.0],
    ["M9", 376.5, 125.0],
    ["M9", 376.5, 129.0],
    ["M9", 376.5, 133.0],
    ["M9", 382.5, 117.0],
    ["M9", 382.5, 121.0],
    ["M9", 382.5, 125.0],
    ["M9", 382.5, 129.0],
    ["M9", 382.5, 133.0],
    ["M9", 370.5, 217.0],
    ["M9", 370.5, 221.0],
    ["M9", 370.5, 225.0],
    ["M9", 370.5, 229.0],
    ["M9", 370.5, 233.0],
    ["M9", 376.5, 217.0],
    ["M9", 376.5, 221.0],
    ["M9", 376.5, 225.0],
    ["M9", 376.5, 229.0],
    ["M9", 376.5, 233.0],
    ["M9", 382.5, 217.0],
    ["M9", 382.5, 221.0],
    ["M9", 382.5, 225.0],
    ["M9", 382.5, 229.0],
    ["M9", 382.5, 233.0],
    ["M9", 370.5, 317.0],
    ["M9", 370.5, 321.0],
    ["M9", 370.5, 325.0],
    ["M9", 370.5, 329.0],
    ["M9", 370.5, 333.0],
    ["M9", 376.5, 317.0],
    ["M9", 376.5, 321.0],
    ["M9", 376.5, 325.0],
    ["M9", 376.5, 329.0],
    ["M9", 376.5, 333.0],
    ["M9", 382.5, 317.0],
    ["M9", 382.5, 321.0],
    ["M9", 382.5, 325.0],
    ["M9", 382.5, 329.0],
    ["M9", 382.5, 333.0],
    ["M9", 370.5, 417.0],
    ["M9", 370.5, 421.0],
    ["M9", 370.5, 425.0],
    ["M9", 370.5, 429.0],
    ["M9", 370.5, 433.0],
    ["M9", 376.5, 417.0],
    ["M9", 376.5, 421.0],
    ["M9", 376.5, 425.0],
    ["M9", 376.5, 429.0],
    ["M9", 376.5, 433.0],
    ["M9", 382.5, 417.0],
    ["M9", 382.5, 421.0],
    ["M9", 382.5, 425.0],
    ["M9", 382.5, 429.0],
    ["M9", 382.5, 433.0],
    ["M9", 370.5, 517.0],
    ["M9", 370.5, 521.0],
    ["M9", 370.5, 525.0],
    ["M9", 370.5, 529.0],
    ["M9", 376.5, 517.0],
    ["M9", 376.5, 521.0],
    ["M9", 376.5, 525.0],
    ["M9", 376.5, 529.0],
    ["M9", 382.5, 517.0],
    ["M9", 382.5, 521.0],
    ["M9", 382.5, 525.0],
    ["M9", 382.5, 529.0],
    ["M9", 420.5, 67.0],
    ["M9", 420.5, 71.0],
    ["M9", 420.5, 75.0],
    ["M9", 420.5, 79.0],
    ["M9", 420.5, 83.0],
    ["M9", 426.5, 67.0],
    ["M9", 426.5, 71.0],
    ["M9", 426.5, 75.0],
    ["M9", 426.5, 79.0],
    ["M9", 426.5, 83.0],
    ["M9", 432.5, 67.0],
    ["M9", 432.5, 71.0],
    ["M9", 432.5, 75.0],
    ["M9", 432.5, 79.0],
    ["M9", 432.5, 83.0],
    ["M9", 420.5, 167.0],
    ["M9", 420.5, 171.0],
    ["M9", 420.5, 175.0],
    ["M9", 420.5, 179.0],
    ["M9", 420.5, 183.0],
    ["M9", 426.5, 167.0],
    ["M9", 426.5, 171.0],
    ["M9", 426.5, 175.0],
    ["M9", 426.5, 179.0],
    ["M9", 426.5, 183.0],
    ["M9", 432.5, 167.0],
    ["M9", 432.5, 171.0],
    ["M9", 432.5, 175.0],
    ["M9", 432.5, 179.0],
    ["M9", 432.5, 183.0],
    ["M9", 420.5, 267.0],
    ["M9", 420.5, 271.0],
    ["M9", 420.5, 275.0],
    ["M9", 420.5, 279.0],
    ["M9", 420.5, 283.0],
    ["M9", 426.5, 267.0],
    ["M9", 426.5, 271.0],
    ["M9", 426.5, 275.0],
    ["M9", 426.5, 279.0],
    ["M9", 426.5, 283.0],
    ["M9", 432.5, 267.0],
    ["M9", 432.5, 271.0],
    ["M9", 432.5, 275.0],
    ["M9", 432.5, 279.0],
    ["M9", 432.5, 283.0],
    ["M9", 420.5, 367.0],
    ["M9", 420.5, 371.0],
    ["M9", 420.5, 375.0],
    ["M9", 420.5, 379.0],
    ["M9", 420.5, 383.0],
    ["M9", 426.5, 367.0],
    ["M9", 426.5, 371.0],
    ["M9", 426.5, 375.0],
    ["M9", 426.5, 379.0],
    ["M9", 426.5, 383.0],
    ["M9", 432.5, 367.0],
    ["M9", 432.5, 371.0],
    ["M9", 432.5, 375.0],
    ["M9", 432.5, 379.0],
    ["M9", 432.5, 383.0],
    ["M9", 420.5, 467.0],
    ["M9", 420.5, 471.0],
    ["M9", 420.5, 475.0],
    ["M9", 420.5, 479.0],
    ["M9", 420.5, 483.0],
    ["M9", 426.5, 467.0],
    ["M9", 426.5, 471.0],
    ["M9", 426.5, 475.0],
    ["M9", 426.5, 479.0],
    ["M9", 426.5, 483.0],
    ["M9", 432.5, 467.0],
    ["M9", 432.5, 471.0],
    ["M9", 432.5, 475.0],
    ["M9", 432.5, 479.0],
    ["M9", 432.5, 483.0],
    ["M9", 470.5, 17.0],
    ["M9", 470.5, 21.0],
    ["M9", 470.5, 25.0],
    ["M9", 470.5, 29.0],
    ["M9", 470.5, 33.0],
    ["M9", 476.5, 17.0],
    ["M9", 476.5, 21.0],
    ["M9", 476.5, 25.0],
    ["M9", 476.5, 29.0],
    ["M9", 476.5, 33.0],
    ["M9", 482.5, 17.0],
    ["M9", 482.5, 21.0],
    ["M9", 482.5, 25.0],
    ["M9", 482.5, 29.0],
    ["M9", 482.5, 33.0],
    ["M9", 470.5, 117.0],
    ["M9", 470.5, 121.0],
    ["M9", 470.5, 125.0],
    ["M9", 470.5, 129.0],
    ["M9", 470.5, 133.0],
    ["M9", 476.5, 117.0],
    ["M9", 476.5, 121.0],
    ["M9", 476.5, 125.0],
    ["M9", 476.5, 129.0],
    ["M9", 476.5, 133.0],
    ["M9", 482.5, 117.0],
    ["M9", 482.5, 121.0],
    ["M9", 482.5, 125.0],
    ["M9", 482.5, 129.0],
    ["M9", 482.5, 133.0],
    ["M9", 520.5, 67.0],
    ["M9", 520.5, 71.0],
    ["M9", 520.5, 75.0],
    ["M9", 520.5, 79.0],
    ["M9", 520.5, 83.0],
    ["M9", 526.5, 67.0],
    ["M9", 526.5, 71.0],
    ["M9", 526.5, 75.0],
    ["M9", 526.5, 79.0],
    ["M9", 526.5, 83.0],
    ["M9", 532.5, 67.0],
    ["M9", 532.5, 71.0],
    ["M9", 532.5, 75.0],
    ["M9", 532.5, 79.0],
    ["M9", 532.5, 83.0],
    ["M9", 520.5, 167.0],
    ["M9", 520.5, 171.0],
    ["M9", 520.5, 175.0],
    ["M9", 520.5, 179.0],
    ["M9", 520.5, 183.0],
    ["M9", 526.5, 167.0],
    ["M9", 526.5, 171.0],
    ["M9", 526.5, 175.0],
    ["M9", 526.5, 179.0],
    ["M9", 526.5, 183.0],
    ["M9", 532.5, 167.0],
    ["M9", 532.5, 171.0],
    ["M9", 532.5, 175.0],
    ["M9", 532.5, 179.0],
    ["M9", 532.5, 183.0],
    ["M9", 570.5, 17.0],
    ["M9", 570.5, 21.0],
    ["M9", 570.5, 25.0],
    ["M9", 570.5, 29.0],
    ["M9", 570.5, 33.0],
    ["M9", 576.5, 17.0],
    ["M9", 576.5, 21.0],
    ["M9", 576.5, 25.0],
    ["M9", 576.5, 29.0],
    ["M9", 576.5, 33.0],
    ["M9", 582.5, 17.0],
    ["M9", 582.5, 21.0],
    ["M9", 582.5, 25.0],
    ["M9", 582.5, 29.0],
    ["M9", 582.5, 33.0],
    ["M9", 570.5, 117.0],
    ["M9", 570.5, 121.0],
    ["M9", 570.5, 125.0],
    ["M9", 570.5, 129.0],
    ["M9", 570.5, 133.0],
    ["M9", 576.5, 117.0],
    ["M9", 576.5, 121.0],
    ["M9", 576.5, 125.0],
    ["M9", 576.5, 129.0],
    ["M9", 576.5, 133.0],
    ["M9", 582.5, 117.0],
    ["M9", 582.5, 121.0],
    ["M9", 582.5, 125.0],
    ["M9", 582.5, 129.0],
    ["M9", 582.5, 133.0],
    ["M9", 620.5, 67.0],
    ["M9", 620.5, 71.0],
    ["M9", 620.5, 75.0],
    ["M9", 620.5, 79.0],
    ["M9", 620.5, 83.0],
    ["M9", 626.5, 67.0],
    ["M9", 626.5, 71.0],
    ["M9", 626.5, 75.0],
    ["M9", 626.5, 79.0],
    ["M9", 626.5, 83.0],
    ["M9", 632.5, 67.0],
    ["M9", 632.5, 71.0],
    ["M9", 632.5, 75.0],
    ["M9", 632.5, 79.0],
    ["M9", 632.5, 83.0],
    ["M9", 620.5, 167.0],
    ["M9", 620.5, 171.0],
    ["M9", 620.5, 175.0],
    ["M9", 620.5, 179.0],
    ["M9", 620.5, 183.0],
    ["M9", 626.5, 167.0],
    ["M9", 626.5, 171.0],
    ["M9", 626.5, 175.0],
    ["M9", 626.5, 179.0],
    ["M9", 626.5, 183.0],
    ["M9", 632.5, 167.0],
    ["M9", 632.5, 171.0],
    ["M9", 632.5, 175.0],
    ["M9", 632.5, 179.0],
    ["M9", 632.5, 183.0],
    ["M9", 670.5, 17.0],
    ["M9", 670.5, 21.0],
    ["M9", 670.5, 25.0],
    ["M9", 670.5, 29.0],
    ["M9", 670.5, 33.0],
    ["M9", 676.5, 17.0],
    ["M9", 676.5, 21.0],
    ["M9", 676.5, 25.0],
    ["M9", 676.5, 29.0],
    ["M9", 676.5, 33.0],
    ["M9", 682.5, 17.0],
    ["M9", 682.5, 21.0],
    ["M9", 682.5, 25.0],
    ["M9", 682.5, 29.0],
    ["M9", 682.5, 33.0],
    ["M9", 670.5, 117.0],
    ["M9", 670.5, 121.0],
    ["M9", 670.5, 125.0],
    ["M9", 670.5, 129.0],
    ["M9", 670.5, 133.0],
    ["M9", 676.5, 117.0],
    ["M9", 676.5, 121.0],
    ["M9", 676.5, 125.0],
    ["M9", 676.5, 129.0],
    ["M9", 676.5, 133.0],
    ["M9", 682.5, 117.0],
    ["M9", 682.5, 121.0],
    ["M9", 682.5, 125.0],
    ["M9", 682.5, 129.0],
    ["M9", 682.5, 133.0],
    ["M9", 720.5, 67.0],
    ["M9", 720.5, 71.0],
    ["M9", 720.5, 75.0],
    ["M9", 720.5, 79.0],
    ["M9", 720.5, 83.0],
    ["M9", 726.5, 67.0],
    ["M9", 726.5, 71.0],
    ["M9", 726.5, 75.0],
    ["M9", 726.5, 79.0],
    ["M9", 726.5, 83.0],
    ["M9", 732.5, 67.0],
    ["M9", 732.5, 71.0],
    ["M9", 732.5, 75.0],
    ["M9", 732.5, 79.0],
    ["M9", 732.5, 83.0],
    ["M9", 720.5, 167.0],
    ["M9", 720.5, 171.0],
    ["M9", 720.5, 175.0],
    ["M9", 720.5, 179.0],
    ["M9", 720.5, 183.0],
    ["M9", 726.5, 167.0],
    ["M9", 726.5, 171.0],
    ["M9", 726.5, 175.0],
    ["M9", 726.5, 179.0],
    ["M9", 726.5, 183.0],
    ["M9", 732.5, 167.0],
    ["M9", 732.5, 171.0],
    ["M9", 732.5, 175.0],
    ["M9", 732.5, 179.0],
    ["M9", 732.5, 183.0],
    ["M9", 770.5, 17.0],
    ["M9", 770.5, 21.0],
    ["M9", 770.5, 25.0],
    ["M9", 770.5, 29.0],
    ["M9", 770.5, 33.0],
    ["M9", 776.5, 17.0],
    ["M9", 776.5, 21.0],
    ["M9", 776.5, 25.0],
    ["M9", 776.5, 29.0],
    ["M9", 776.5, 33.0],
    ["M9", 782.5, 17.0],
    ["M9", 782.5, 21.0],
    ["M9", 782.5, 25.0],
    ["M9", 782.5, 29.0],
    ["M9", 782.5, 33.0],
    ["M9", 770.5, 117.0],
    ["M9", 770.5, 121.0],
    ["M9", 770.5, 125.0],
    ["M9", 770.5, 129.0],
    ["M9", 770.5, 133.0],
    ["M9", 776.5, 117.0],
    ["M9", 776.5, 121.0],
    ["M9", 776.5, 125.0],
    ["M9", 776.5, 129.0],
    ["M9", 776.5, 133.0],
    ["M9", 782.5, 117.0],
    ["M9", 782.5, 121.0],
    ["M9", 782.5, 125.0],
    ["M9", 782.5, 129.0],
    ["M9", 782.5, 133.0],
]
