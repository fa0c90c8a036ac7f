# written by signoff/bumps.py; do not edit
# a 16 um pad for each bump, fed at points 4 um apart on the three M9 straps under it
[power.sources]
VDD = [
    ["M9", 19.0, 17.0],
    ["M9", 19.0, 21.0],
    ["M9", 19.0, 25.0],
    ["M9", 19.0, 29.0],
    ["M9", 19.0, 33.0],
    ["M9", 31.0, 17.0],
    ["M9", 31.0, 21.0],
    ["M9", 31.0, 25.0],
    ["M9", 31.0, 29.0],
    ["M9", 31.0, 33.0],
    ["M9", 19.0, 117.0],
    ["M9", 19.0, 121.0],
    ["M9", 19.0, 125.0],
    ["M9", 19.0, 129.0],
    ["M9", 19.0, 133.0],
    ["M9", 31.0, 117.0],
    ["M9", 31.0, 121.0],
    ["M9", 31.0, 125.0],
    ["M9", 31.0, 129.0],
    ["M9", 31.0, 133.0],
    ["M9", 19.0, 217.0],
    ["M9", 19.0, 221.0],
    ["M9", 19.0, 225.0],
    ["M9", 19.0, 229.0],
    ["M9", 19.0, 233.0],
    ["M9", 31.0, 217.0],
    ["M9", 31.0, 221.0],
    ["M9", 31.0, 225.0],
    ["M9", 31.0, 229.0],
    ["M9", 31.0, 233.0],
    ["M9", 19.0, 317.0],
    ["M9", 19.0, 321.0],
    ["M9", 19.0, 325.0],
    ["M9", 19.0, 329.0],
    ["M9", 19.0, 333.0],
    ["M9", 31.0, 317.0],
    ["M9", 31.0, 321.0],
    ["M9", 31.0, 325.0],
    ["M9", 31.0, 329.0],
    ["M9", 31.0, 333.0],
    ["M9", 19.0, 417.0],
    ["M9", 19.0, 421.0],
    ["M9", 19.0, 425.0],
    ["M9", 19.0, 429.0],
    ["M9", 19.0, 433.0],
    ["M9", 31.0, 417.0],
    ["M9", 31.0, 421.0],
    ["M9", 31.0, 425.0],
    ["M9", 31.0, 429.0],
    ["M9", 31.0, 433.0],
    ["M9", 19.0, 517.0],
    ["M9", 19.0, 521.0],
    ["M9", 19.0, 525.0],
    ["M9", 19.0, 529.0],
    ["M9", 31.0, 517.0],
    ["M9", 31.0, 521.0],
    ["M9", 31.0, 525.0],
    ["M9", 31.0, 529.0],
    ["M9", 75.0, 67.0],
    ["M9", 75.0, 71.0],
    ["M9", 75.0, 75.0],
    ["M9", 75.0, 79.0],
    ["M9", 75.0, 83.0],
    ["M9", 75.0, 167.0],
    ["M9", 75.0, 171.0],
    ["M9", 75.0, 175.0],
    ["M9", 75.0, 179.0],
    ["M9", 75.0, 183.0],
    ["M9", 75.0, 267.0],
    ["M9", 75.0, 271.0],
    ["M9", 75.0, 275.0],
    ["M9", 75.0, 279.0],
    ["M9", 75.0, 283.0],
    ["M9", 75.0, 367.0],
    ["M9", 75.0, 371.0],
    ["M9", 75.0, 375.0],
    ["M9", 75.0, 379.0],
    ["M9", 75.0, 383.0],
    ["M9", 75.0, 467.0],
    ["M9", 75.0, 471.0],
    ["M9", 75.0, 475.0],
    ["M9", 75.0, 479.0],
    ["M9", 75.0, 483.0],
    ["M9", 119.0, 17.0],
    ["M9", 119.0, 21.0],
    ["M9", 119.0, 25.0],
    ["M9", 119.0, 29.0],
    ["M9", 119.0, 33.0],
    ["M9", 131.0, 17.0],
    ["M9", 131.0, 21.0],
    ["M9", 131.0, 25.0],
    ["M9", 131.0, 29.0],
    ["M9", 131.0, 33.0],
    ["M9", 119.0, 117.0],
    ["M9", 119.0, 121.0],
    ["M9", 119.0, 125.0],
    ["M9", 119.0, 129.0],
    ["M9", 119.0, 133.0],
    ["M9", 131.0, 117.0],
    ["M9", 131.0, 121.0],
    ["M9", 131.0, 125.0],
    ["M9", 131.0, 129.0],
    ["M9", 131.0, 133.0],
    ["M9", 119.0, 217.0],
    ["M9", 119.0, 221.0],
    ["M9", 119.0, 225.0],
    ["M9", 119.0, 229.0],
    ["M9", 119.0, 233.0],
    ["M9", 131.0, 217.0],
    ["M9", 131.0, 221.0],
    ["M9", 131.0, 225.0],
    ["M9", 131.0, 229.0],
    ["M9", 131.0, 233.0],
    ["M9", 119.0, 317.0],
    ["M9", 119.0, 321.0],
    ["M9", 119.0, 325.0],
    ["M9", 119.0, 329.0],
    ["M9", 119.0, 333.0],
    ["M9", 131.0, 317.0],
    ["M9", 131.0, 321.0],
    ["M9", 131.0, 325.0],
    ["M9", 131.0, 329.0],
    ["M9", 131.0, 333.0],
    ["M9", 119.0, 417.0],
    ["M9", 119.0, 421.0],
    ["M9", 119.0, 425.0],
    ["M9", 119.0, 429.0],
    ["M9", 119.0, 433.0],
    ["M9", 131.0, 417.0],
    ["M9", 131.0, 421.0],
    ["M9", 131.0, 425.0],
    ["M9", 131.0, 429.0],
    ["M9", 131.0, 433.0],
    ["M9", 119.0, 517.0],
    ["M9", 119.0, 521.0],
    ["M9", 119.0, 525.0],
    ["M9", 119.0, 529.0],
    ["M9", 131.0, 517.0],
    ["M9", 131.0, 521.0],
    ["M9", 131.0, 525.0],
    ["M9", 131.0, 529.0],
    ["M9", 175.0, 67.0],
    ["M9", 175.0, 71.0],
    ["M9", 175.0, 75.0],
    ["M9", 175.0, 79.0],
    ["M9", 175.0, 83.0],
    ["M9", 175.0, 167.0],
    ["M9", 175.0, 171.0],
    ["M9", 175.0, 175.0],
    ["M9", 175.0, 179.0],
    ["M9", 175.0, 183.0],
    ["M9", 175.0, 267.0],
    ["M9", 175.0, 271.0],
    ["M9", 175.0, 275.0],
    ["M9", 175.0, 279.0],
    ["M9", 175.0, 283.0],
    ["M9", 175.0, 367.0],
    ["M9", 175.0, 371.0],
    ["M9", 175.0, 375.0],
    ["M9", 175.0, 379.0],
    ["M9", 175.0, 383.0],
    ["M9", 175.0, 467.0],
    ["M9", 175.0, 471.0],
    ["M9", 175.0, 475.0],
    ["M9", 175.0, 479.0],
    ["M9", 175.0, 483.0],
    ["M9", 219.0, 17.0],
    ["M9", 219.0, 21.0],
    ["M9", 219.0, 25.0],
    ["M9", 219.0, 29.0],
    ["M9", 219.0, 33.0],
    ["M9", 231.0, 17.0],
    ["M9", 231.0, 21.0],
    ["M9", 231.0, 25.0],
    ["M9", 231.0, 29.0],
    ["M9", 231.0, 33.0],
    ["M9", 219.0, 117.0],
    ["M9", 219.0, 121.0],
    ["M9", 219.0, 125.0],
    ["M9", 219.0, 129.0],
    ["M9", 219.0, 133.0],
    ["M9", 231.0, 117.0],
    ["M9", 231.0, 121.0],
    ["M9", 231.0, 125.0],
    ["M9", 231.0, 129.0],
    ["M9", 231.0, 133.0],
    ["M9", 219.0, 217.0],
    ["M9", 219.0, 221.0],
    ["M9", 219.0, 225.0],
    ["M9", 219.0, 229.0],
    ["M9", 219.0, 233.0],
    ["M9", 231.0, 217.0],
    ["M9", 231.0, 221.0],
    ["M9", 231.0, 225.0],
    ["M9", 231.0, 229.0],
    ["M9", 231.0, 233.0],
    ["M9", 219.0, 317.0],
    ["M9", 219.0, 321.0],
    ["M9", 219.0, 325.0],
    ["M9", 219.0, 329.0],
    ["M9", 219.0, 333.0],
    ["M9", 231.0, 317.0],
    ["M9", 231.0, 321.0],
    ["M9", 231.0, 325.0],
    ["M9", 231.0, 329.0],
    ["M9", 231.0, 333.0],
    ["M9", 219.0, 417.0],
    ["M9", 219.0, 421.0],
    ["M9", 219.0, 425.0],
    ["M9", 219.0, 429.0],
    ["M9", 219.0, 433.0],
    ["M9", 231.0, 417.0],
    ["M9", 231.0, 421.0],
    ["M9", 231.0, 425.0],
    ["M9", 231.0, 429.0],
    ["M9", 231.0, 433.0],
    ["M9", 219.0, 517.0],
    ["M9", 219.0, 521.0],
    ["M9", 219.0, 525.0],
    ["M9", 219.0, 529.0],
    ["M9", 231.0, 517.0],
    ["M9", 231.0, 521.0],
    ["M9", 231.0, 525.0],
    ["M9", 231.0, 529.0],
    ["M9", 275.0, 67.0],
    ["M9", 275.0, 71.0],
    ["M9", 275.0, 75.0],
    ["M9", 275.0, 79.0],
    ["M9", 275.0, 83.0],
    ["M9", 275.0, 167.0],
    ["M9", 275.0, 171.0],
    ["M9", 275.0, 175.0],
    ["M9", 275.0, 179.0],
    ["M9", 275.0, 183.0],
    ["M9", 275.0, 267.0],
    ["M9", 275.0, 271.0],
    ["M9", 275.0, 275.0],
    ["M9", 275.0, 279.0],
    ["M9", 275.0, 283.0],
    ["M9", 275.0, 367.0],
    ["M9", 275.0, 371.0],
    ["M9", 275.0, 375.0],
    ["M9", 275.0, 379.0],
    ["M9", 275.0, 383.0],
    ["M9", 275.0, 467.0],
    ["M9", 275.0, 471.0],
    ["M9", 275.0, 475.0],
    ["M9", 275.0, 479.0],
    ["M9", 275.0, 483.0],
    ["M9", 319.0, 17.0],
    ["M9", 319.0, 21.0],
    ["M9", 319.0, 25.0],
    ["M9", 319.0, 29.0],
    ["M9", 319.0, 33.0],
    ["M9", 331.0, 17.0],
    ["M9", 331.0, 21.0],
    ["M9", 331.0, 25.0],
    ["M9", 331.0, 29.0],
    ["M9", 331.0, 33.0],
    ["M9", 319.0, 117.0],
    ["M9", 319.0, 121.0],
    ["M9", 319.0, 125.0],
    ["M9", 319.0, 129.0],
    ["M9", 319.0, 133.0],
    ["M9", 331.0, 117.0],
    ["M9", 331.0, 121.0],
    ["M9", 331.0, 125.0],
    ["M9", 331.0, 129.0],
    ["M9", 331.0, 133.0],
    ["M9", 319.0, 217.0],
    ["M9", 319.0, 221.0],
    ["M9", 319.0, 225.0],
    ["M9", 319.0, 229.0],
    ["M9", 319.0, 233.0],
    ["M9", 331.0, 217.0],
    ["M9", 331.0, 221.0],
    ["M9", 331.0, 225.0],
    ["M9", 331.0, 229.0],
    ["M9", 331.0, 233.0],
    ["M9", 319.0, 317.0],
    ["M9", 319.0, 321.0],
    ["M9", 319.0, 325.0],
    ["M9", 319.0, 329.0],
    ["M9", 319.0, 333.0],
    ["M9", 331.0, 317.0],
    ["M9", 331.0, 321.0],
    ["M9", 331.0, 325.0],
    ["M9", 331.0, 329.0],
    ["M9", 331.0, 333.0],
    ["M9", 319.0, 417.0],
    ["M9", 319.0, 421.0],
    ["M9", 319.0, 425.0],
    ["M9", 319.0, 429.0],
    ["M9", 319.0, 433.0],
    ["M9", 331.0, 417.0],
    ["M9", 331.0, 421.0],
    ["M9", 331.0, 425.0],
    ["M9", 331.0, 429.0],
    ["M9", 331.0, 433.0],
    ["M9", 319.0, 517.0],
    ["M9", 319.0, 521.0],
    ["M9", 319.0, 525.0],
    ["M9", 319.0, 529.0],
    ["M9", 331.0, 517.0],
    ["M9", 331.0, 521.0],
    ["M9", 331.0, 525.0],
    ["M9", 331.0, 529.0],
    ["M9", 375.0, 67.0],
    ["M9", 375.0, 71.0],
    ["M9", 375.0, 75.0],
    ["M9", 375.0, 79.0],
    ["M9", 375.0, 83.0],
    ["M9", 375.0, 167.0],
    ["M9", 375.0, 171.0],
    ["M9", 375.0, 175.0],
    ["M9", 375.0, 179.0],
    ["M9", 375.0, 183.0],
    ["M9", 375.0, 267.0],
    ["M9", 375.0, 271.0],
    ["M9", 375.0, 275.0],
    ["M9", 375.0, 279.0],
    ["M9", 375.0, 283.0],
    ["M9", 375.0, 367.0],
    ["M9", 375.0, 371.0],
    ["M9", 375.0, 375.0],
    ["M9", 375.0, 379.0],
    ["M9", 375.0, 383.0],
    ["M9", 375.0, 467.0],
    ["M9", 375.0, 471.0],
    ["M9", 375.0, 475.0],
    ["M9", 375.0, 479.0],
    ["M9", 375.0, 483.0],
    ["M9", 419.0, 17.0],
    ["M9", 419.0, 21.0],
    ["M9", 419.0, 25.0],
    ["M9", 419.0, 29.0],
    ["M9", 419.0, 33.0],
    ["M9", 431.0, 17.0],
    ["M9", 431.0, 21.0],
    ["M9", 431.0, 25.0],
    ["M9", 431.0, 29.0],
    ["M9", 431.0, 33.0],
    ["M9", 419.0, 117.0],
    ["M9", 419.0, 121.0],
    ["M9", 419.0, 125.0],
    ["M9", 419.0, 129.0],
    ["M9", 419.0, 133.0],
    ["M9", 431.0, 117.0],
    ["M9", 431.0, 121.0],
    ["M9", 431.0, 125.0],
    ["M9", 431.0, 129.0],
    ["M9", 431.0, 133.0],
    ["M9", 419.0, 217.0],
    ["M9", 419.0, 221.0],
    ["M9", 419.0, 225.0],
    ["M9", 419.0, 229.0],
    ["M9", 419.0, 233.0],
    ["M9", 431.0, 217.0],
    ["M9", 431.0, 221.0],
    ["M9", 431.0, 225.0],
    ["M9", 431.0, 229.0],
    ["M9", 431.0, 233.0],
    ["M9", 419.0, 317.0],
    ["M9", 419.0, 321.0],
    ["M9", 419.0, 325.0],
    ["M9", 419.0, 329.0],
    ["M9", 419.0, 333.0],
    ["M9", 431.0, 317.0],
    ["M9", 431.0, 321.0],
    ["M9", 431.0, 325.0],
    ["M9", 431.0, 329.0],
    ["M9", 431.0, 333.0],
    ["M9", 419.0, 417.0],
    ["M9", 419.0, 421.0],
    ["M9", 419.0, 425.0],
    ["M9", 419.0, 429.0],
    ["M9", 419.0, 433.0],
    ["M9", 431.0, 417.0],
    ["M9", 431.0, 421.0],
    ["M9", 431.0, 425.0],
    ["M9", 431.0, 429.0],
    ["M9", 431.0, 433.0],
    ["M9", 419.0, 517.0],
    ["M9", 419.0, 521.0],
    ["M9", 419.0, 525.0],
    ["M9", 419.0, 529.0],
    ["M9", 431.0, 517.0],
    ["M9", 431.0, 521.0],
    ["M9", 431.0, 525.0],
    ["M9", 431.0, 529.0],
    ["M9", 475.0, 67.0],
    ["M9", 475.0, 71.0],
    ["M9", 475.0, 75.0],
    ["M9", 475.0, 79.0],
    ["M9", 475.0, 83.0],
    ["M9", 475.0, 167.0],
    ["M9", 475.0, 171.0],
    ["M9", 475.0, 175.0],
    ["M9", 475.0, 179.0],
    ["M9", 475.0, 183.0],
    ["M9", 519.0, 17.0],
    ["M9", 519.0, 21.0],
    ["M9", 519.0, 25.0],
    ["M9", 519.0, 29.0],
    ["M9", 519.0, 33.0],
    ["M9", 531.0, 17.0],
    ["M9", 531.0, 21.0],
    ["M9", 531.0, 25.0],
    ["M9", 531.0, 29.0],
    ["M9", 531.0, 33.0],
    ["M9", 519.0, 117.0],
    ["M9", 519.0, 121.0],
    ["M9", 519.0, 125.0],
    ["M9", 519.0, 129.0],
    ["M9", 519.0, 133.0],
    ["M9", 531.0, 117.0],
    ["M9", 531.0, 121.0],
    ["M9", 531.0, 125.0],
    ["M9", 531.0, 129.0],
    ["M9", 531.0, 133.0],
    ["M9", 575.0, 67.0],
    ["M9", 575.0, 71.0],
    ["M9", 575.0, 75.0],
    ["M9", 575.0, 79.0],
    ["M9", 575.0, 83.0],
    ["M9", 575.0, 167.0],
    ["M9", 575.0, 171.0],
    ["M9", 575.0, 175.0],
    ["M9", 575.0, 179.0],
    ["M9", 575.0, 183.0],
    ["M9", 619.0, 17.0],
    ["M9", 619.0, 21.0],
    ["M9", 619.0, 25.0],
    ["M9", 619.0, 29.0],
    ["M9", 619.0, 33.0],
    ["M9", 631.0, 17.0],
    ["M9", 631.0, 21.0],
    ["M9", 631.0, 25.0],
    ["M9", 631.0, 29.0],
    ["M9", 631.0, 33.0],
    ["M9", 619.0, 117.0],
    ["M9", 619.0, 121.0],
    ["M9", 619.0, 125.0],
    ["M9", 619.0, 129.0],
    ["M9", 619.0, 133.0],
    ["M9", 631.0, 117.0],
    ["M9", 631.0, 121.0],
    ["M9", 631.0, 125.0],
    ["M9", 631.0, 129.0],
    ["M9", 631.0, 133.0],
    ["M9", 675.0, 67.0],
    ["M9", 675.0, 71.0],
    ["M9", 675.0, 75.0],
    ["M9", 675.0, 79.0],
    ["M9", 675.0, 83.0],
    ["M9", 675.0, 167.0],
    ["M9", 675.0, 171.0],
    ["M9", 675.0, 175.0],
    ["M9", 675.0, 179.0],
    ["M9", 675.0, 183.0],
    ["M9", 719.0, 17.0],
    ["M9", 719.0, 21.0],
    ["M9", 719.0, 25.0],
    ["M9", 719.0, 29.0],
    ["M9", 719.0, 33.0],
    ["M9", 731.0, 17.0],
    ["M9", 731.0, 21.0],
    ["M9", 731.0, 25.0],
    ["M9", 731.0, 29.0],
    ["M9", 731.0, 33.0],
    ["M9", 719.0, 117.0],
    ["M9", 719.0, 121.0],
    ["M9", 719.0, 125.0],
    ["M9", 719.0, 129.0],
    ["M9", 719.0, 133.0],
    ["M9", 731.0, 117.0],
    ["M9", 731.0, 121.0],
    ["M9", 731.0, 125.0],
    ["M9", 731.0, 129.0],
    ["M9", 731.0, 133.0],
    ["M9", 775.0, 67.0],
    ["M9", 775.0, 71.0],
    ["M9", 775.0, 75.0],
    ["M9", 775.0, 79.0],
    ["M9", 775.0, 83.0],
    ["M9", 775.0, 167.0],
    ["M9", 775.0, 171.0],
    ["M9", 775.0, 175.0],
    ["M9", 775.0, 179.0],
    ["M9", 775.0, 183.0],
]
VSS = [
    ["M9", 25.0, 67.0],
    ["M9", 25.0, 71.0],
    ["M9", 25.0, 75.0],
    ["M9", 25.0, 79.0],
    ["M9", 25.0, 83.0],
    ["M9", 25.0, 167.0],
    ["M9", 25.0, 171.0],
    ["M9", 25.0, 175.0],
    ["M9", 25.0, 179.0],
    ["M9", 25.0, 183.0],
    ["M9", 25.0, 267.0],
    ["M9", 25.0, 271.0],
    ["M9", 25.0, 275.0],
    ["M9", 25.0, 279.0],
    ["M9", 25.0, 283.0],
    ["M9", 25.0, 367.0],
    ["M9", 25.0, 371.0],
    ["M9", 25.0, 375.0],
    ["M9", 25.0, 379.0],
    ["M9", 25.0, 383.0],
    ["M9", 25.0, 467.0],
    ["M9", 25.0, 471.0],
    ["M9", 25.0, 475.0],
    ["M9", 25.0, 479.0],
    ["M9", 25.0, 483.0],
    ["M9", 69.0, 17.0],
    ["M9", 69.0, 21.0],
    ["M9", 69.0, 25.0],
    ["M9", 69.0, 29.0],
    ["M9", 69.0, 33.0],
    ["M9", 81.0, 17.0],
    ["M9", 81.0, 21.0],
    ["M9", 81.0, 25.0],
    ["M9", 81.0, 29.0],
    ["M9", 81.0, 33.0],
    ["M9", 69.0, 117.0],
    ["M9", 69.0, 121.0],
    ["M9", 69.0, 125.0],
    ["M9", 69.0, 129.0],
    ["M9", 69.0, 133.0],
    ["M9", 81.0, 117.0],
    ["M9", 81.0, 121.0],
    ["M9", 81.0, 125.0],
    ["M9", 81.0, 129.0],
    ["M9", 81.0, 133.0],
    ["M9", 69.0, 217.0],
    ["M9", 69.0, 221.0],
    ["M9", 69.0, 225.0],
    ["M9", 69.0, 229.0],
    ["M9", 69.0, 233.0],
    ["M9", 81.0, 217.0],
    ["M9", 81.0, 221.0],
    ["M9", 81.0, 225.0],
    ["M9", 81.0, 229.0],
    ["M9", 81.0, 233.0],
    ["M9", 69.0, 317.0],
    ["M9", 69.0, 321.0],
    ["M9", 69.0, 325.0],
    ["M9", 69.0, 329.0],
    ["M9", 69.0, 333.0],
    ["M9", 81.0, 317.0],
    ["M9", 81.0, 321.0],
    ["M9", 81.0, 325.0],
    ["M9", 81.0, 329.0],
    ["M9", 81.0, 333.0],
    ["M9", 69.0, 417.0],
    ["M9", 69.0, 421.0],
    ["M9", 69.0, 425.0],
    ["M9", 69.0, 429.0],
    ["M9", 69.0, 433.0],
    ["M9", 81.0, 417.0],
    ["M9", 81.0, 421.0],
    ["M9", 81.0, 425.0],
    ["M9", 81.0, 429.0],
    ["M9", 81.0, 433.0],
    ["M9", 69.0, 517.0],
    ["M9", 69.0, 521.0],
    ["M9", 69.0, 525.0],
    ["M9", 69.0, 529.0],
    ["M9", 81.0, 517.0],
    ["M9", 81.0, 521.0],
    ["M9", 81.0, 525.0],
    ["M9", 81.0, 529.0],
    ["M9", 125.0, 67.0],
    ["M9", 125.0, 71.0],
    ["M9", 125.0, 75.0],
    ["M9", 125.0, 79.0],
    ["M9", 125.0, 83.0],
    ["M9", 125.0, 167.0],
    ["M9", 125.0, 171.0],
    ["M9", 125.0, 175.0],
    ["M9", 125.0, 179.0],
    ["M9", 125.0, 183.0],
    ["M9", 125.0, 267.0],
    ["M9", 125.0, 271.0],
    ["M9", 125.0, 275.0],
    ["M9", 125.0, 279.0],
    ["M9", 125.0, 283.0],
    ["M9", 125.0, 367.0],
    ["M9", 125.0, 371.0],
    ["M9", 125.0, 375.0],
    ["M9", 125.0, 379.0],
    ["M9", 125.0, 383.0],
    ["M9", 125.0, 467.0],
    ["M9", 125.0, 471.0],
    ["M9", 125.0, 475.0],
    ["M9", 125.0, 479.0],
    ["M9", 125.0, 483.0],
    ["M9", 169.0, 17.0],
    ["M9", 169.0, 21.0],
    ["M9", 169.0, 25.0],
    ["M9", 169.0, 29.0],
    ["M9", 169.0, 33.0],
    ["M9", 181.0, 17.0],
    ["M9", 181.0, 21.0],
    ["M9", 181.0, 25.0],
    ["M9", 181.0, 29.0],
    ["M9", 181.0, 33.0],
    ["M9", 169.0, 117.0],
    ["M9", 169.0, 121.0],
    ["M9", 169.0, 125.0],
    ["M9", 169.0, 129.0],
    ["M9", 169.0, 133.0],
    ["M9", 181.0, 117.0],
    ["M9", 181.0, 121.0],
    ["M9", 181.0, 125.0],
    ["M9", 181.0, 129.0],
    ["M9", 181.0, 133.0],
    ["M9", 169.0, 217.0],
    ["M9", 169.0, 221.0],
    ["M9", 169.0, 225.0],
    ["M9", 169.0, 229.0],
    ["M9", 169.0, 233.0],
    ["M9", 181.0, 217.0],
    ["M9", 181.0, 221.0],
    ["M9", 181.0, 225.0],
    ["M9", 181.0, 229.0],
    ["M9", 181.0, 233.0],
    ["M9", 169.0, 317.0],
    ["M9", 169.0, 321.0],
    ["M9", 169.0, 325.0],
    ["M9", 169.0, 329.0],
    ["M9", 169.0, 333.0],
    ["M9", 181.0, 317.0],
    ["M9", 181.0, 321.0],
    ["M9", 181.0, 325.0],
    ["M9", 181.0, 329.0],
    ["M9", 181.0, 333.0],
    ["M9", 169.0, 417.0],
    ["M9", 169.0, 421.0],
    ["M9", 169.0, 425.0],
    ["M9", 169.0, 429.0],
    ["M9", 169.0, 433.0],
    ["M9", 181.0, 417.0],
    ["M9", 181.0, 421.0],
    ["M9", 181.0, 425.0],
    ["M9", 181.0, 429.0],
    ["M9", 181.0, 433.0],
    ["M9", 169.0, 517.0],
    ["M9", 169.0, 521.0],
    ["M9", 169.0, 525.0],
    ["M9", 169.0, 529.0],
    ["M9", 181.0, 517.0],
    ["M9", 181.0, 521.0],
    ["M9", 181.0, 525.0],
    ["M9", 181.0, 529.0],
    ["M9", 225.0, 67.0],
    ["M9", 225.0, 71.0],
    ["M9", 225.0, 75.0],
    ["M9", 225.0, 79.0],
    ["M9", 225.0, 83.0],
    ["M9", 225.0, 167.0],
    ["M9", 225.0, 171.0],
    ["M9", 225.0, 175.0],
    ["M9", 225.0, 179.0],
    ["M9", 225.0, 183.0],
    ["M9", 225.0, 267.0],
    ["M9", 225.0, 271.0],
    ["M9", 225.0, 275.0],
    ["M9", 225.0, 279.0],
    ["M9", 225.0, 283.0],
    ["M9", 225.0, 367.0],
    ["M9", 225.0, 371.0],
    ["M9", 225.0, 375.0],
    ["M9", 225.0, 379.0],
    ["M9", 225.0, 383.0],
    ["M9", 225.0, 467.0],
    ["M9", 225.0, 471.0],
    ["M9", 225.0, 475.0],
    ["M9", 225.0, 479.0],
    ["M9", 225.0, 483.0],
    ["M9", 269.0, 17.0],
    ["M9", 269.0, 21.0],
    ["M9", 269.0, 25.0],
    ["M9", 269.0, 29.0],
    ["M9", 269.0, 33.0],
    ["M9", 281.0, 17.0],
    ["M9", 281.0, 21.0],
    ["M9", 281.0, 25.0],
    ["M9", 281.0, 29.0],
    ["M9", 281.0, 33.0],
    ["M9", 269.0, 117.0],
    ["M9", 269.0, 121.0],
    ["M9", 269.0, 125.0],
    ["M9", 269.0, 129.0],
    ["M9", 269.0, 133.0],
    ["M9", 281.0, 117.0],
    ["M9", 281.0, 121.0],
    ["M9", 281.0, 125.0],
    ["M9", 281.0, 129.0],
    ["M9", 281.0, 133.0],
    ["M9", 269.0, 217.0],
    ["M9", 269.0, 221.0],
    ["M9", 269.0, 225.0],
    ["M9", 269.0, 229.0],
    ["M9", 269.0, 233.0],
    ["M9", 281.0, 217.0],
    ["M9", 281.0, 221.0],
    ["M9", 281.0, 225.0],
    ["M9", 281.0, 229.0],
    ["M9", 281.0, 233.0],
    ["M9", 269.0, 317.0],
    ["M9", 269.0, 321.0],
    ["M9", 269.0, 325.0],
    ["M9", 269.0, 329.0],
    ["M9", 269.0, 333.0],
    ["M9", 281.0, 317.0],
    ["M9", 281.0, 321.0],
    ["M9", 281.0, 325.0],
    ["M9", 281.0, 329.0],
    ["M9", 281.0, 333.0],
    ["M9", 269.0, 417.0],
    ["M9", 269.0, 421.0],
    ["M9", 269.0, 425.0],
    ["M9", 269.0, 429.0],
    ["M9", 269.0, 433.0],
    ["M9", 281.0, 417.0],
    ["M9", 281.0, 421.0],
    ["M9", 281.0, 425.0],
    ["M9", 281.0, 429.0],
    ["M9", 281.0, 433.0],
    ["M9", 269.0, 517.0],
    ["M9", 269.0, 521.0],
    ["M9", 269.0, 525.0],
    ["M9", 269.0, 529.0],
    ["M9", 281.0, 517.0],
    ["M9", 281.0, 521.0],
    ["M9", 281.0, 525.0],
    ["M9", 281.0, 529.0],
    ["M9", 325.0, 67.0],
    ["M9", 325.0, 71.0],
    ["M9", 325.0, 75.0],
    ["M9", 325.0, 79.0],
    ["M9", 325.0, 83.0],
    ["M9", 325.0, 167.0],
    ["M9", 325.0, 171.0],
    ["M9", 325.0, 175.0],
    ["M9", 325.0, 179.0],
    ["M9", 325.0, 183.0],
    ["M9", 325.0, 267.0],
    ["M9", 325.0, 271.0],
    ["M9", 325.0, 275.0],
    ["M9", 325.0, 279.0],
    ["M9", 325.0, 283.0],
    ["M9", 325.0, 367.0],
    ["M9", 325.0, 371.0],
    ["M9", 325.0, 375.0],
    ["M9", 325.0, 379.0],
    ["M9", 325.0, 383.0],
    ["M9", 325.0, 467.0],
    ["M9", 325.0, 471.0],
    ["M9", 325.0, 475.0],
    ["M9", 325.0, 479.0],
    ["M9", 325.0, 483.0],
    ["M9", 369.0, 17.0],
    ["M9", 369.0, 21.0],
    ["M9", 369.0, 25.0],
    ["M9", 369.0, 29.0],
    ["M9", 369.0, 33.0],
    ["M9", 381.0, 17.0],
    ["M9", 381.0, 21.0],
    ["M9", 381.0, 25.0],
    ["M9", 381.0, 29.0],
    ["M9", 381.0, 33.0],
    ["M9", 369.0, 117.0],
    ["M9", 369.0, 121.0],
    ["M9", 369.0, 125.0],
    ["M9", 369.0, 129.0],
    ["M9", 369.0, 133.0],
    ["M9", 381.0, 117.0],
    ["M9", 381.0, 121.0],
    ["M9", 381.0, 125.0],
    ["M9", 381.0, 129.0],
    ["M9", 381.0, 133.0],
    ["M9", 369.0, 217.0],
    ["M9", 369.0, 221.0],
    ["M9", 369.0, 225.0],
    ["M9", 369.0, 229.0],
    ["M9", 369.0, 233.0],
    ["M9", 381.0, 217.0],
    ["M9", 381.0, 221.0],
    ["M9", 381.0, 225.0],
    ["M9", 381.0, 229.0],
    ["M9", 381.0, 233.0],
    ["M9", 369.0, 317.0],
    ["M9", 369.0, 321.0],
    ["M9", 369.0, 325.0],
    ["M9", 369.0, 329.0],
    ["M9", 369.0, 333.0],
    ["M9", 381.0, 317.0],
    ["M9", 381.0, 321.0],
    ["M9", 381.0, 325.0],
    ["M9", 381.0, 329.0],
    ["M9", 381.0, 333.0],
    ["M9", 369.0, 417.0],
    ["M9", 369.0, 421.0],
    ["M9", 369.0, 425.0],
    ["M9", 369.0, 429.0],
    ["M9", 369.0, 433.0],
    ["M9", 381.0, 417.0],
    ["M9", 381.0, 421.0],
    ["M9", 381.0, 425.0],
    ["M9", 381.0, 429.0],
    ["M9", 381.0, 433.0],
    ["M9", 369.0, 517.0],
    ["M9", 369.0, 521.0],
    ["M9", 369.0, 525.0],
    ["M9", 369.0, 529.0],
    ["M9", 381.0, 517.0],
    ["M9", 381.0, 521.0],
    ["M9", 381.0, 525.0],
    ["M9", 381.0, 529.0],
    ["M9", 425.0, 67.0],
    ["M9", 425.0, 71.0],
    ["M9", 425.0, 75.0],
    ["M9", 425.0, 79.0],
    ["M9", 425.0, 83.0],
    ["M9", 425.0, 167.0],
    ["M9", 425.0, 171.0],
    ["M9", 425.0, 175.0],
    ["M9", 425.0, 179.0],
    ["M9", 425.0, 183.0],
    ["M9", 425.0, 267.0],
    ["M9", 425.0, 271.0],
    ["M9", 425.0, 275.0],
    ["M9", 425.0, 279.0],
    ["M9", 425.0, 283.0],
    ["M9", 425.0, 367.0],
    ["M9", 425.0, 371.0],
    ["M9", 425.0, 375.0],
    ["M9", 425.0, 379.0],
    ["M9", 425.0, 383.0],
    ["M9", 425.0, 467.0],
    ["M9", 425.0, 471.0],
    ["M9", 425.0, 475.0],
    ["M9", 425.0, 479.0],
    ["M9", 425.0, 483.0],
    ["M9", 469.0, 17.0],
    ["M9", 469.0, 21.0],
    ["M9", 469.0, 25.0],
    ["M9", 469.0, 29.0],
    ["M9", 469.0, 33.0],
    ["M9", 481.0, 17.0],
    ["M9", 481.0, 21.0],
    ["M9", 481.0, 25.0],
    ["M9", 481.0, 29.0],
    ["M9", 481.0, 33.0],
    ["M9", 469.0, 117.0],
    ["M9", 469.0, 121.0],
    ["M9", 469.0, 125.0],
    ["M9", 469.0, 129.0],
    ["M9", 469.0, 133.0],
    ["M9", 481.0, 117.0],
    ["M9", 481.0, 121.0],
    ["M9", 481.0, 125.0],
    ["M9", 481.0, 129.0],
    ["M9", 481.0, 133.0],
    ["M9", 525.0, 67.0],
    ["M9", 525.0, 71.0],
    ["M9", 525.0, 75.0],
    ["M9", 525.0, 79.0],
    ["M9", 525.0, 83.0],
    ["M9", 525.0, 167.0],
    ["M9", 525.0, 171.0],
    ["M9", 525.0, 175.0],
    ["M9", 525.0, 179.0],
    ["M9", 525.0, 183.0],
    ["M9", 569.0, 17.0],
    ["M9", 569.0, 21.0],
    ["M9", 569.0, 25.0],
    ["M9", 569.0, 29.0],
    ["M9", 569.0, 33.0],
    ["M9", 581.0, 17.0],
    ["M9", 581.0, 21.0],
    ["M9", 581.0, 25.0],
    ["M9", 581.0, 29.0],
    ["M9", 581.0, 33.0],
    ["M9", 569.0, 117.0],
    ["M9", 569.0, 121.0],
    ["M9", 569.0, 125.0],
    ["M9", 569.0, 129.0],
    ["M9", 569.0, 133.0],
    ["M9", 581.0, 117.0],
    ["M9", 581.0, 121.0],
    ["M9", 581.0, 125.0],
    ["M9", 581.0, 129.0],
    ["M9", 581.0, 133.0],
    ["M9", 625.0, 67.0],
    ["M9", 625.0, 71.0],
    ["M9", 625.0, 75.0],
    ["M9", 625.0, 79.0],
    ["M9", 625.0, 83.0],
    ["M9", 625.0, 167.0],
    ["M9", 625.0, 171.0],
    ["M9", 625.0, 175.0],
    ["M9", 625.0, 179.0],
    ["M9", 625.0, 183.0],
    ["M9", 669.0, 17.0],
    ["M9", 669.0, 21.0],
    ["M9", 669.0, 25.0],
    ["M9", 669.0, 29.0],
    ["M9", 669.0, 33.0],
    ["M9", 681.0, 17.0],
    ["M9", 681.0, 21.0],
    ["M9", 681.0, 25.0],
    ["M9", 681.0, 29.0],
    ["M9", 681.0, 33.0],
    ["M9", 669.0, 117.0],
    ["M9", 669.0, 121.0],
    ["M9", 669.0, 125.0],
    ["M9", 669.0, 129.0],
    ["M9", 669.0, 133.0],
    ["M9", 681.0, 117.0],
    ["M9", 681.0, 121.0],
    ["M9", 681.0, 125.0],
    ["M9", 681.0, 129.0],
    ["M9", 681.0, 133.0],
    ["M9", 725.0, 67.0],
    ["M9", 725.0, 71.0],
    ["M9", 725.0, 75.0],
    ["M9", 725.0, 79.0],
    ["M9", 725.0, 83.0],
    ["M9", 725.0, 167.0],
    ["M9", 725.0, 171.0],
    ["M9", 725.0, 175.0],
    ["M9", 725.0, 179.0],
    ["M9", 725.0, 183.0],
    ["M9", 769.0, 17.0],
    ["M9", 769.0, 21.0],
    ["M9", 769.0, 25.0],
    ["M9", 769.0, 29.0],
    ["M9", 769.0, 33.0],
    ["M9", 781.0, 17.0],
    ["M9", 781.0, 21.0],
    ["M9", 781.0, 25.0],
    ["M9", 781.0, 29.0],
    ["M9", 781.0, 33.0],
    ["M9", 769.0, 117.0],
    ["M9", 769.0, 121.0],
    ["M9", 769.0, 125.0],
    ["M9", 769.0, 129.0],
    ["M9", 769.0, 133.0],
    ["M9", 781.0, 117.0],
    ["M9", 781.0, 121.0],
    ["M9", 781.0, 125.0],
    ["M9", 781.0, 129.0],
    ["M9", 781.0, 133.0],
]
