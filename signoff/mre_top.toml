include = "signoff/mre_top.limits.toml"
design = "designs/mre_top.json"

[files]
synth = "build/mre_top/synth/mre_top.v"
def = "build/mre_top/final.def"
gds = "build/mre_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mre_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# POWER
# Feed points are the bumps over the M9 straps. Each rail's bumps stand 50 um apart, VSS half a pitch from VDD in both
# directions, and each 16 um pad stands over two straps of its rail. Nine points along each of those straps spread the
# feed over the pad.
[power]
sources.VDD = [
  ["M9", 9.280, 3.071], ["M9", 9.280, 5.071], ["M9", 9.280, 7.071], ["M9", 9.280, 9.071], ["M9", 9.280, 11.071], ["M9", 9.280, 13.071], ["M9", 9.280, 15.071], ["M9", 9.280, 17.071], ["M9", 9.280, 19.071],
  ["M9", 21.780, 3.071], ["M9", 21.780, 5.071], ["M9", 21.780, 7.071], ["M9", 21.780, 9.071], ["M9", 21.780, 11.071], ["M9", 21.780, 13.071], ["M9", 21.780, 15.071], ["M9", 21.780, 17.071], ["M9", 21.780, 19.071],
  ["M9", 9.280, 53.071], ["M9", 9.280, 55.071], ["M9", 9.280, 57.071], ["M9", 9.280, 59.071], ["M9", 9.280, 61.071], ["M9", 9.280, 63.071], ["M9", 9.280, 65.071], ["M9", 9.280, 67.071], ["M9", 9.280, 69.071],
  ["M9", 21.780, 53.071], ["M9", 21.780, 55.071], ["M9", 21.780, 57.071], ["M9", 21.780, 59.071], ["M9", 21.780, 61.071], ["M9", 21.780, 63.071], ["M9", 21.780, 65.071], ["M9", 21.780, 67.071], ["M9", 21.780, 69.071],
  ["M9", 9.280, 103.071], ["M9", 9.280, 105.071], ["M9", 9.280, 107.071], ["M9", 9.280, 109.071], ["M9", 9.280, 111.071], ["M9", 9.280, 113.071], ["M9", 9.280, 115.071], ["M9", 9.280, 117.071], ["M9", 9.280, 119.071],
  ["M9", 21.780, 103.071], ["M9", 21.780, 105.071], ["M9", 21.780, 107.071], ["M9", 21.780, 109.071], ["M9", 21.780, 111.071], ["M9", 21.780, 113.071], ["M9", 21.780, 115.071], ["M9", 21.780, 117.071], ["M9", 21.780, 119.071],
  ["M9", 9.280, 153.071], ["M9", 9.280, 155.071], ["M9", 9.280, 157.071], ["M9", 9.280, 159.071], ["M9", 9.280, 161.071], ["M9", 9.280, 163.071], ["M9", 9.280, 165.071], ["M9", 9.280, 167.071], ["M9", 9.280, 169.071],
  ["M9", 21.780, 153.071], ["M9", 21.780, 155.071], ["M9", 21.780, 157.071], ["M9", 21.780, 159.071], ["M9", 21.780, 161.071], ["M9", 21.780, 163.071], ["M9", 21.780, 165.071], ["M9", 21.780, 167.071], ["M9", 21.780, 169.071],
  ["M9", 9.280, 203.071], ["M9", 9.280, 205.071], ["M9", 9.280, 207.071], ["M9", 9.280, 209.071], ["M9", 9.280, 211.071], ["M9", 9.280, 213.071], ["M9", 9.280, 215.071], ["M9", 9.280, 217.071], ["M9", 9.280, 219.071],
  ["M9", 21.780, 203.071], ["M9", 21.780, 205.071], ["M9", 21.780, 207.071], ["M9", 21.780, 209.071], ["M9", 21.780, 211.071], ["M9", 21.780, 213.071], ["M9", 21.780, 215.071], ["M9", 21.780, 217.071], ["M9", 21.780, 219.071],
  ["M9", 9.280, 253.071], ["M9", 9.280, 255.071], ["M9", 9.280, 257.071], ["M9", 9.280, 259.071], ["M9", 9.280, 261.071], ["M9", 9.280, 263.071], ["M9", 9.280, 265.071], ["M9", 9.280, 267.071], ["M9", 9.280, 269.071],
  ["M9", 21.780, 253.071], ["M9", 21.780, 255.071], ["M9", 21.780, 257.071], ["M9", 21.780, 259.071], ["M9", 21.780, 261.071], ["M9", 21.780, 263.071], ["M9", 21.780, 265.071], ["M9", 21.780, 267.071], ["M9", 21.780, 269.071],
  ["M9", 59.280, 3.071], ["M9", 59.280, 5.071], ["M9", 59.280, 7.071], ["M9", 59.280, 9.071], ["M9", 59.280, 11.071], ["M9", 59.280, 13.071], ["M9", 59.280, 15.071], ["M9", 59.280, 17.071], ["M9", 59.280, 19.071],
  ["M9", 71.780, 3.071], ["M9", 71.780, 5.071], ["M9", 71.780, 7.071], ["M9", 71.780, 9.071], ["M9", 71.780, 11.071], ["M9", 71.780, 13.071], ["M9", 71.780, 15.071], ["M9", 71.780, 17.071], ["M9", 71.780, 19.071],
  ["M9", 59.280, 53.071], ["M9", 59.280, 55.071], ["M9", 59.280, 57.071], ["M9", 59.280, 59.071], ["M9", 59.280, 61.071], ["M9", 59.280, 63.071], ["M9", 59.280, 65.071], ["M9", 59.280, 67.071], ["M9", 59.280, 69.071],
  ["M9", 71.780, 53.071], ["M9", 71.780, 55.071], ["M9", 71.780, 57.071], ["M9", 71.780, 59.071], ["M9", 71.780, 61.071], ["M9", 71.780, 63.071], ["M9", 71.780, 65.071], ["M9", 71.780, 67.071], ["M9", 71.780, 69.071],
  ["M9", 59.280, 103.071], ["M9", 59.280, 105.071], ["M9", 59.280, 107.071], ["M9", 59.280, 109.071], ["M9", 59.280, 111.071], ["M9", 59.280, 113.071], ["M9", 59.280, 115.071], ["M9", 59.280, 117.071], ["M9", 59.280, 119.071],
  ["M9", 71.780, 103.071], ["M9", 71.780, 105.071], ["M9", 71.780, 107.071], ["M9", 71.780, 109.071], ["M9", 71.780, 111.071], ["M9", 71.780, 113.071], ["M9", 71.780, 115.071], ["M9", 71.780, 117.071], ["M9", 71.780, 119.071],
  ["M9", 59.280, 153.071], ["M9", 59.280, 155.071], ["M9", 59.280, 157.071], ["M9", 59.280, 159.071], ["M9", 59.280, 161.071], ["M9", 59.280, 163.071], ["M9", 59.280, 165.071], ["M9", 59.280, 167.071], ["M9", 59.280, 169.071],
  ["M9", 71.780, 153.071], ["M9", 71.780, 155.071], ["M9", 71.780, 157.071], ["M9", 71.780, 159.071], ["M9", 71.780, 161.071], ["M9", 71.780, 163.071], ["M9", 71.780, 165.071], ["M9", 71.780, 167.071], ["M9", 71.780, 169.071],
  ["M9", 59.280, 203.071], ["M9", 59.280, 205.071], ["M9", 59.280, 207.071], ["M9", 59.280, 209.071], ["M9", 59.280, 211.071], ["M9", 59.280, 213.071], ["M9", 59.280, 215.071], ["M9", 59.280, 217.071], ["M9", 59.280, 219.071],
  ["M9", 71.780, 203.071], ["M9", 71.780, 205.071], ["M9", 71.780, 207.071], ["M9", 71.780, 209.071], ["M9", 71.780, 211.071], ["M9", 71.780, 213.071], ["M9", 71.780, 215.071], ["M9", 71.780, 217.071], ["M9", 71.780, 219.071],
  ["M9", 59.280, 253.071], ["M9", 59.280, 255.071], ["M9", 59.280, 257.071], ["M9", 59.280, 259.071], ["M9", 59.280, 261.071], ["M9", 59.280, 263.071], ["M9", 59.280, 265.071], ["M9", 59.280, 267.071], ["M9", 59.280, 269.071],
  ["M9", 71.780, 253.071], ["M9", 71.780, 255.071], ["M9", 71.780, 257.071], ["M9", 71.780, 259.071], ["M9", 71.780, 261.071], ["M9", 71.780, 263.071], ["M9", 71.780, 265.071], ["M9", 71.780, 267.071], ["M9", 71.780, 269.071],
  ["M9", 109.280, 3.071], ["M9", 109.280, 5.071], ["M9", 109.280, 7.071], ["M9", 109.280, 9.071], ["M9", 109.280, 11.071], ["M9", 109.280, 13.071], ["M9", 109.280, 15.071], ["M9", 109.280, 17.071], ["M9", 109.280, 19.071],
  ["M9", 121.780, 3.071], ["M9", 121.780, 5.071], ["M9", 121.780, 7.071], ["M9", 121.780, 9.071], ["M9", 121.780, 11.071], ["M9", 121.780, 13.071], ["M9", 121.780, 15.071], ["M9", 121.780, 17.071], ["M9", 121.780, 19.071],
  ["M9", 109.280, 53.071], ["M9", 109.280, 55.071], ["M9", 109.280, 57.071], ["M9", 109.280, 59.071], ["M9", 109.280, 61.071], ["M9", 109.280, 63.071], ["M9", 109.280, 65.071], ["M9", 109.280, 67.071], ["M9", 109.280, 69.071],
  ["M9", 121.780, 53.071], ["M9", 121.780, 55.071], ["M9", 121.780, 57.071], ["M9", 121.780, 59.071], ["M9", 121.780, 61.071], ["M9", 121.780, 63.071], ["M9", 121.780, 65.071], ["M9", 121.780, 67.071], ["M9", 121.780, 69.071],
  ["M9", 109.280, 103.071], ["M9", 109.280, 105.071], ["M9", 109.280, 107.071], ["M9", 109.280, 109.071], ["M9", 109.280, 111.071], ["M9", 109.280, 113.071], ["M9", 109.280, 115.071], ["M9", 109.280, 117.071], ["M9", 109.280, 119.071],
  ["M9", 121.780, 103.071], ["M9", 121.780, 105.071], ["M9", 121.780, 107.071], ["M9", 121.780, 109.071], ["M9", 121.780, 111.071], ["M9", 121.780, 113.071], ["M9", 121.780, 115.071], ["M9", 121.780, 117.071], ["M9", 121.780, 119.071],
  ["M9", 109.280, 153.071], ["M9", 109.280, 155.071], ["M9", 109.280, 157.071], ["M9", 109.280, 159.071], ["M9", 109.280, 161.071], ["M9", 109.280, 163.071], ["M9", 109.280, 165.071], ["M9", 109.280, 167.071], ["M9", 109.280, 169.071],
  ["M9", 121.780, 153.071], ["M9", 121.780, 155.071], ["M9", 121.780, 157.071], ["M9", 121.780, 159.071], ["M9", 121.780, 161.071], ["M9", 121.780, 163.071], ["M9", 121.780, 165.071], ["M9", 121.780, 167.071], ["M9", 121.780, 169.071],
  ["M9", 109.280, 203.071], ["M9", 109.280, 205.071], ["M9", 109.280, 207.071], ["M9", 109.280, 209.071], ["M9", 109.280, 211.071], ["M9", 109.280, 213.071], ["M9", 109.280, 215.071], ["M9", 109.280, 217.071], ["M9", 109.280, 219.071],
  ["M9", 121.780, 203.071], ["M9", 121.780, 205.071], ["M9", 121.780, 207.071], ["M9", 121.780, 209.071], ["M9", 121.780, 211.071], ["M9", 121.780, 213.071], ["M9", 121.780, 215.071], ["M9", 121.780, 217.071], ["M9", 121.780, 219.071],
  ["M9", 109.280, 253.071], ["M9", 109.280, 255.071], ["M9", 109.280, 257.071], ["M9", 109.280, 259.071], ["M9", 109.280, 261.071], ["M9", 109.280, 263.071], ["M9", 109.280, 265.071], ["M9", 109.280, 267.071], ["M9", 109.280, 269.071],
  ["M9", 121.780, 253.071], ["M9", 121.780, 255.071], ["M9", 121.780, 257.071], ["M9", 121.780, 259.071], ["M9", 121.780, 261.071], ["M9", 121.780, 263.071], ["M9", 121.780, 265.071], ["M9", 121.780, 267.071], ["M9", 121.780, 269.071],
  ["M9", 159.280, 3.071], ["M9", 159.280, 5.071], ["M9", 159.280, 7.071], ["M9", 159.280, 9.071], ["M9", 159.280, 11.071], ["M9", 159.280, 13.071], ["M9", 159.280, 15.071], ["M9", 159.280, 17.071], ["M9", 159.280, 19.071],
  ["M9", 171.780, 3.071], ["M9", 171.780, 5.071], ["M9", 171.780, 7.071], ["M9", 171.780, 9.071], ["M9", 171.780, 11.071], ["M9", 171.780, 13.071], ["M9", 171.780, 15.071], ["M9", 171.780, 17.071], ["M9", 171.780, 19.071],
  ["M9", 159.280, 53.071], ["M9", 159.280, 55.071], ["M9", 159.280, 57.071], ["M9", 159.280, 59.071], ["M9", 159.280, 61.071], ["M9", 159.280, 63.071], ["M9", 159.280, 65.071], ["M9", 159.280, 67.071], ["M9", 159.280, 69.071],
  ["M9", 171.780, 53.071], ["M9", 171.780, 55.071], ["M9", 171.780, 57.071], ["M9", 171.780, 59.071], ["M9", 171.780, 61.071], ["M9", 171.780, 63.071], ["M9", 171.780, 65.071], ["M9", 171.780, 67.071], ["M9", 171.780, 69.071],
  ["M9", 159.280, 103.071], ["M9", 159.280, 105.071], ["M9", 159.280, 107.071], ["M9", 159.280, 109.071], ["M9", 159.280, 111.071], ["M9", 159.280, 113.071], ["M9", 159.280, 115.071], ["M9", 159.280, 117.071], ["M9", 159.280, 119.071],
  ["M9", 171.780, 103.071], ["M9", 171.780, 105.071], ["M9", 171.780, 107.071], ["M9", 171.780, 109.071], ["M9", 171.780, 111.071], ["M9", 171.780, 113.071], ["M9", 171.780, 115.071], ["M9", 171.780, 117.071], ["M9", 171.780, 119.071],
  ["M9", 159.280, 153.071], ["M9", 159.280, 155.071], ["M9", 159.280, 157.071], ["M9", 159.280, 159.071], ["M9", 159.280, 161.071], ["M9", 159.280, 163.071], ["M9", 159.280, 165.071], ["M9", 159.280, 167.071], ["M9", 159.280, 169.071],
  ["M9", 171.780, 153.071], ["M9", 171.780, 155.071], ["M9", 171.780, 157.071], ["M9", 171.780, 159.071], ["M9", 171.780, 161.071], ["M9", 171.780, 163.071], ["M9", 171.780, 165.071], ["M9", 171.780, 167.071], ["M9", 171.780, 169.071],
  ["M9", 159.280, 203.071], ["M9", 159.280, 205.071], ["M9", 159.280, 207.071], ["M9", 159.280, 209.071], ["M9", 159.280, 211.071], ["M9", 159.280, 213.071], ["M9", 159.280, 215.071], ["M9", 159.280, 217.071], ["M9", 159.280, 219.071],
  ["M9", 171.780, 203.071], ["M9", 171.780, 205.071], ["M9", 171.780, 207.071], ["M9", 171.780, 209.071], ["M9", 171.780, 211.071], ["M9", 171.780, 213.071], ["M9", 171.780, 215.071], ["M9", 171.780, 217.071], ["M9", 171.780, 219.071],
  ["M9", 159.280, 253.071], ["M9", 159.280, 255.071], ["M9", 159.280, 257.071], ["M9", 159.280, 259.071], ["M9", 159.280, 261.071], ["M9", 159.280, 263.071], ["M9", 159.280, 265.071], ["M9", 159.280, 267.071], ["M9", 159.280, 269.071],
  ["M9", 171.780, 253.071], ["M9", 171.780, 255.071], ["M9", 171.780, 257.071], ["M9", 171.780, 259.071], ["M9", 171.780, 261.071], ["M9", 171.780, 263.071], ["M9", 171.780, 265.071], ["M9", 171.780, 267.071], ["M9", 171.780, 269.071],
  ["M9", 209.280, 3.071], ["M9", 209.280, 5.071], ["M9", 209.280, 7.071], ["M9", 209.280, 9.071], ["M9", 209.280, 11.071], ["M9", 209.280, 13.071], ["M9", 209.280, 15.071], ["M9", 209.280, 17.071], ["M9", 209.280, 19.071],
  ["M9", 221.780, 3.071], ["M9", 221.780, 5.071], ["M9", 221.780, 7.071], ["M9", 221.780, 9.071], ["M9", 221.780, 11.071], ["M9", 221.780, 13.071], ["M9", 221.780, 15.071], ["M9", 221.780, 17.071], ["M9", 221.780, 19.071],
  ["M9", 209.280, 53.071], ["M9", 209.280, 55.071], ["M9", 209.280, 57.071], ["M9", 209.280, 59.071], ["M9", 209.280, 61.071], ["M9", 209.280, 63.071], ["M9", 209.280, 65.071], ["M9", 209.280, 67.071], ["M9", 209.280, 69.071],
  ["M9", 221.780, 53.071], ["M9", 221.780, 55.071], ["M9", 221.780, 57.071], ["M9", 221.780, 59.071], ["M9", 221.780, 61.071], ["M9", 221.780, 63.071], ["M9", 221.780, 65.071], ["M9", 221.780, 67.071], ["M9", 221.780, 69.071],
  ["M9", 209.280, 103.071], ["M9", 209.280, 105.071], ["M9", 209.280, 107.071], ["M9", 209.280, 109.071], ["M9", 209.280, 111.071], ["M9", 209.280, 113.071], ["M9", 209.280, 115.071], ["M9", 209.280, 117.071], ["M9", 209.280, 119.071],
  ["M9", 221.780, 103.071], ["M9", 221.780, 105.071], ["M9", 221.780, 107.071], ["M9", 221.780, 109.071], ["M9", 221.780, 111.071], ["M9", 221.780, 113.071], ["M9", 221.780, 115.071], ["M9", 221.780, 117.071], ["M9", 221.780, 119.071],
  ["M9", 209.280, 153.071], ["M9", 209.280, 155.071], ["M9", 209.280, 157.071], ["M9", 209.280, 159.071], ["M9", 209.280, 161.071], ["M9", 209.280, 163.071], ["M9", 209.280, 165.071], ["M9", 209.280, 167.071], ["M9", 209.280, 169.071],
  ["M9", 221.780, 153.071], ["M9", 221.780, 155.071], ["M9", 221.780, 157.071], ["M9", 221.780, 159.071], ["M9", 221.780, 161.071], ["M9", 221.780, 163.071], ["M9", 221.780, 165.071], ["M9", 221.780, 167.071], ["M9", 221.780, 169.071],
  ["M9", 209.280, 203.071], ["M9", 209.280, 205.071], ["M9", 209.280, 207.071], ["M9", 209.280, 209.071], ["M9", 209.280, 211.071], ["M9", 209.280, 213.071], ["M9", 209.280, 215.071], ["M9", 209.280, 217.071], ["M9", 209.280, 219.071],
  ["M9", 221.780, 203.071], ["M9", 221.780, 205.071], ["M9", 221.780, 207.071], ["M9", 221.780, 209.071], ["M9", 221.780, 211.071], ["M9", 221.780, 213.071], ["M9", 221.780, 215.071], ["M9", 221.780, 217.071], ["M9", 221.780, 219.071],
  ["M9", 209.280, 253.071], ["M9", 209.280, 255.071], ["M9", 209.280, 257.071], ["M9", 209.280, 259.071], ["M9", 209.280, 261.071], ["M9", 209.280, 263.071], ["M9", 209.280, 265.071], ["M9", 209.280, 267.071], ["M9", 209.280, 269.071],
  ["M9", 221.780, 253.071], ["M9", 221.780, 255.071], ["M9", 221.780, 257.071], ["M9", 221.780, 259.071], ["M9", 221.780, 261.071], ["M9", 221.780, 263.071], ["M9", 221.780, 265.071], ["M9", 221.780, 267.071], ["M9", 221.780, 269.071],
  ["M9", 259.280, 3.071], ["M9", 259.280, 5.071], ["M9", 259.280, 7.071], ["M9", 259.280, 9.071], ["M9", 259.280, 11.071], ["M9", 259.280, 13.071], ["M9", 259.280, 15.071], ["M9", 259.280, 17.071], ["M9", 259.280, 19.071],
  ["M9", 271.780, 3.071], ["M9", 271.780, 5.071], ["M9", 271.780, 7.071], ["M9", 271.780, 9.071], ["M9", 271.780, 11.071], ["M9", 271.780, 13.071], ["M9", 271.780, 15.071], ["M9", 271.780, 17.071], ["M9", 271.780, 19.071],
  ["M9", 259.280, 53.071], ["M9", 259.280, 55.071], ["M9", 259.280, 57.071], ["M9", 259.280, 59.071], ["M9", 259.280, 61.071], ["M9", 259.280, 63.071], ["M9", 259.280, 65.071], ["M9", 259.280, 67.071], ["M9", 259.280, 69.071],
  ["M9", 271.780, 53.071], ["M9", 271.780, 55.071], ["M9", 271.780, 57.071], ["M9", 271.780, 59.071], ["M9", 271.780, 61.071], ["M9", 271.780, 63.071], ["M9", 271.780, 65.071], ["M9", 271.780, 67.071], ["M9", 271.780, 69.071],
  ["M9", 259.280, 103.071], ["M9", 259.280, 105.071], ["M9", 259.280, 107.071], ["M9", 259.280, 109.071], ["M9", 259.280, 111.071], ["M9", 259.280, 113.071], ["M9", 259.280, 115.071], ["M9", 259.280, 117.071], ["M9", 259.280, 119.071],
  ["M9", 271.780, 103.071], ["M9", 271.780, 105.071], ["M9", 271.780, 107.071], ["M9", 271.780, 109.071], ["M9", 271.780, 111.071], ["M9", 271.780, 113.071], ["M9", 271.780, 115.071], ["M9", 271.780, 117.071], ["M9", 271.780, 119.071],
  ["M9", 259.280, 153.071], ["M9", 259.280, 155.071], ["M9", 259.280, 157.071], ["M9", 259.280, 159.071], ["M9", 259.280, 161.071], ["M9", 259.280, 163.071], ["M9", 259.280, 165.071], ["M9", 259.280, 167.071], ["M9", 259.280, 169.071],
  ["M9", 271.780, 153.071], ["M9", 271.780, 155.071], ["M9", 271.780, 157.071], ["M9", 271.780, 159.071], ["M9", 271.780, 161.071], ["M9", 271.780, 163.071], ["M9", 271.780, 165.071], ["M9", 271.780, 167.071], ["M9", 271.780, 169.071],
  ["M9", 259.280, 203.071], ["M9", 259.280, 205.071], ["M9", 259.280, 207.071], ["M9", 259.280, 209.071], ["M9", 259.280, 211.071], ["M9", 259.280, 213.071], ["M9", 259.280, 215.071], ["M9", 259.280, 217.071], ["M9", 259.280, 219.071],
  ["M9", 271.780, 203.071], ["M9", 271.780, 205.071], ["M9", 271.780, 207.071], ["M9", 271.780, 209.071], ["M9", 271.780, 211.071], ["M9", 271.780, 213.071], ["M9", 271.780, 215.071], ["M9", 271.780, 217.071], ["M9", 271.780, 219.071],
  ["M9", 259.280, 253.071], ["M9", 259.280, 255.071], ["M9", 259.280, 257.071], ["M9", 259.280, 259.071], ["M9", 259.280, 261.071], ["M9", 259.280, 263.071], ["M9", 259.280, 265.071], ["M9", 259.280, 267.071], ["M9", 259.280, 269.071],
  ["M9", 271.780, 253.071], ["M9", 271.780, 255.071], ["M9", 271.780, 257.071], ["M9", 271.780, 259.071], ["M9", 271.780, 261.071], ["M9", 271.780, 263.071], ["M9", 271.780, 265.071], ["M9", 271.780, 267.071], ["M9", 271.780, 269.071],
  ["M9", 309.280, 3.071], ["M9", 309.280, 5.071], ["M9", 309.280, 7.071], ["M9", 309.280, 9.071], ["M9", 309.280, 11.071], ["M9", 309.280, 13.071], ["M9", 309.280, 15.071], ["M9", 309.280, 17.071], ["M9", 309.280, 19.071],
  ["M9", 321.780, 3.071], ["M9", 321.780, 5.071], ["M9", 321.780, 7.071], ["M9", 321.780, 9.071], ["M9", 321.780, 11.071], ["M9", 321.780, 13.071], ["M9", 321.780, 15.071], ["M9", 321.780, 17.071], ["M9", 321.780, 19.071],
  ["M9", 309.280, 53.071], ["M9", 309.280, 55.071], ["M9", 309.280, 57.071], ["M9", 309.280, 59.071], ["M9", 309.280, 61.071], ["M9", 309.280, 63.071], ["M9", 309.280, 65.071], ["M9", 309.280, 67.071], ["M9", 309.280, 69.071],
  ["M9", 321.780, 53.071], ["M9", 321.780, 55.071], ["M9", 321.780, 57.071], ["M9", 321.780, 59.071], ["M9", 321.780, 61.071], ["M9", 321.780, 63.071], ["M9", 321.780, 65.071], ["M9", 321.780, 67.071], ["M9", 321.780, 69.071],
  ["M9", 309.280, 103.071], ["M9", 309.280, 105.071], ["M9", 309.280, 107.071], ["M9", 309.280, 109.071], ["M9", 309.280, 111.071], ["M9", 309.280, 113.071], ["M9", 309.280, 115.071], ["M9", 309.280, 117.071], ["M9", 309.280, 119.071],
  ["M9", 321.780, 103.071], ["M9", 321.780, 105.071], ["M9", 321.780, 107.071], ["M9", 321.780, 109.071], ["M9", 321.780, 111.071], ["M9", 321.780, 113.071], ["M9", 321.780, 115.071], ["M9", 321.780, 117.071], ["M9", 321.780, 119.071],
  ["M9", 309.280, 153.071], ["M9", 309.280, 155.071], ["M9", 309.280, 157.071], ["M9", 309.280, 159.071], ["M9", 309.280, 161.071], ["M9", 309.280, 163.071], ["M9", 309.280, 165.071], ["M9", 309.280, 167.071], ["M9", 309.280, 169.071],
  ["M9", 321.780, 153.071], ["M9", 321.780, 155.071], ["M9", 321.780, 157.071], ["M9", 321.780, 159.071], ["M9", 321.780, 161.071], ["M9", 321.780, 163.071], ["M9", 321.780, 165.071], ["M9", 321.780, 167.071], ["M9", 321.780, 169.071],
  ["M9", 309.280, 203.071], ["M9", 309.280, 205.071], ["M9", 309.280, 207.071], ["M9", 309.280, 209.071], ["M9", 309.280, 211.071], ["M9", 309.280, 213.071], ["M9", 309.280, 215.071], ["M9", 309.280, 217.071], ["M9", 309.280, 219.071],
  ["M9", 321.780, 203.071], ["M9", 321.780, 205.071], ["M9", 321.780, 207.071], ["M9", 321.780, 209.071], ["M9", 321.780, 211.071], ["M9", 321.780, 213.071], ["M9", 321.780, 215.071], ["M9", 321.780, 217.071], ["M9", 321.780, 219.071],
  ["M9", 309.280, 253.071], ["M9", 309.280, 255.071], ["M9", 309.280, 257.071], ["M9", 309.280, 259.071], ["M9", 309.280, 261.071], ["M9", 309.280, 263.071], ["M9", 309.280, 265.071], ["M9", 309.280, 267.071], ["M9", 309.280, 269.071],
  ["M9", 321.780, 253.071], ["M9", 321.780, 255.071], ["M9", 321.780, 257.071], ["M9", 321.780, 259.071], ["M9", 321.780, 261.071], ["M9", 321.780, 263.071], ["M9", 321.780, 265.071], ["M9", 321.780, 267.071], ["M9", 321.780, 269.071],
]
sources.VSS = [
  ["M9", 31.080, 28.071], ["M9", 31.080, 30.071], ["M9", 31.080, 32.071], ["M9", 31.080, 34.071], ["M9", 31.080, 36.071], ["M9", 31.080, 38.071], ["M9", 31.080, 40.071], ["M9", 31.080, 42.071], ["M9", 31.080, 44.071],
  ["M9", 43.580, 28.071], ["M9", 43.580, 30.071], ["M9", 43.580, 32.071], ["M9", 43.580, 34.071], ["M9", 43.580, 36.071], ["M9", 43.580, 38.071], ["M9", 43.580, 40.071], ["M9", 43.580, 42.071], ["M9", 43.580, 44.071],
  ["M9", 31.080, 78.071], ["M9", 31.080, 80.071], ["M9", 31.080, 82.071], ["M9", 31.080, 84.071], ["M9", 31.080, 86.071], ["M9", 31.080, 88.071], ["M9", 31.080, 90.071], ["M9", 31.080, 92.071], ["M9", 31.080, 94.071],
  ["M9", 43.580, 78.071], ["M9", 43.580, 80.071], ["M9", 43.580, 82.071], ["M9", 43.580, 84.071], ["M9", 43.580, 86.071], ["M9", 43.580, 88.071], ["M9", 43.580, 90.071], ["M9", 43.580, 92.071], ["M9", 43.580, 94.071],
  ["M9", 31.080, 128.071], ["M9", 31.080, 130.071], ["M9", 31.080, 132.071], ["M9", 31.080, 134.071], ["M9", 31.080, 136.071], ["M9", 31.080, 138.071], ["M9", 31.080, 140.071], ["M9", 31.080, 142.071], ["M9", 31.080, 144.071],
  ["M9", 43.580, 128.071], ["M9", 43.580, 130.071], ["M9", 43.580, 132.071], ["M9", 43.580, 134.071], ["M9", 43.580, 136.071], ["M9", 43.580, 138.071], ["M9", 43.580, 140.071], ["M9", 43.580, 142.071], ["M9", 43.580, 144.071],
  ["M9", 31.080, 178.071], ["M9", 31.080, 180.071], ["M9", 31.080, 182.071], ["M9", 31.080, 184.071], ["M9", 31.080, 186.071], ["M9", 31.080, 188.071], ["M9", 31.080, 190.071], ["M9", 31.080, 192.071], ["M9", 31.080, 194.071],
  ["M9", 43.580, 178.071], ["M9", 43.580, 180.071], ["M9", 43.580, 182.071], ["M9", 43.580, 184.071], ["M9", 43.580, 186.071], ["M9", 43.580, 188.071], ["M9", 43.580, 190.071], ["M9", 43.580, 192.071], ["M9", 43.580, 194.071],
  ["M9", 31.080, 228.071], ["M9", 31.080, 230.071], ["M9", 31.080, 232.071], ["M9", 31.080, 234.071], ["M9", 31.080, 236.071], ["M9", 31.080, 238.071], ["M9", 31.080, 240.071], ["M9", 31.080, 242.071], ["M9", 31.080, 244.071],
  ["M9", 43.580, 228.071], ["M9", 43.580, 230.071], ["M9", 43.580, 232.071], ["M9", 43.580, 234.071], ["M9", 43.580, 236.071], ["M9", 43.580, 238.071], ["M9", 43.580, 240.071], ["M9", 43.580, 242.071], ["M9", 43.580, 244.071],
  ["M9", 81.080, 28.071], ["M9", 81.080, 30.071], ["M9", 81.080, 32.071], ["M9", 81.080, 34.071], ["M9", 81.080, 36.071], ["M9", 81.080, 38.071], ["M9", 81.080, 40.071], ["M9", 81.080, 42.071], ["M9", 81.080, 44.071],
  ["M9", 93.580, 28.071], ["M9", 93.580, 30.071], ["M9", 93.580, 32.071], ["M9", 93.580, 34.071], ["M9", 93.580, 36.071], ["M9", 93.580, 38.071], ["M9", 93.580, 40.071], ["M9", 93.580, 42.071], ["M9", 93.580, 44.071],
  ["M9", 81.080, 78.071], ["M9", 81.080, 80.071], ["M9", 81.080, 82.071], ["M9", 81.080, 84.071], ["M9", 81.080, 86.071], ["M9", 81.080, 88.071], ["M9", 81.080, 90.071], ["M9", 81.080, 92.071], ["M9", 81.080, 94.071],
  ["M9", 93.580, 78.071], ["M9", 93.580, 80.071], ["M9", 93.580, 82.071], ["M9", 93.580, 84.071], ["M9", 93.580, 86.071], ["M9", 93.580, 88.071], ["M9", 93.580, 90.071], ["M9", 93.580, 92.071], ["M9", 93.580, 94.071],
  ["M9", 81.080, 128.071], ["M9", 81.080, 130.071], ["M9", 81.080, 132.071], ["M9", 81.080, 134.071], ["M9", 81.080, 136.071], ["M9", 81.080, 138.071], ["M9", 81.080, 140.071], ["M9", 81.080, 142.071], ["M9", 81.080, 144.071],
  ["M9", 93.580, 128.071], ["M9", 93.580, 130.071], ["M9", 93.580, 132.071], ["M9", 93.580, 134.071], ["M9", 93.580, 136.071], ["M9", 93.580, 138.071], ["M9", 93.580, 140.071], ["M9", 93.580, 142.071], ["M9", 93.580, 144.071],
  ["M9", 81.080, 178.071], ["M9", 81.080, 180.071], ["M9", 81.080, 182.071], ["M9", 81.080, 184.071], ["M9", 81.080, 186.071], ["M9", 81.080, 188.071], ["M9", 81.080, 190.071], ["M9", 81.080, 192.071], ["M9", 81.080, 194.071],
  ["M9", 93.580, 178.071], ["M9", 93.580, 180.071], ["M9", 93.580, 182.071], ["M9", 93.580, 184.071], ["M9", 93.580, 186.071], ["M9", 93.580, 188.071], ["M9", 93.580, 190.071], ["M9", 93.580, 192.071], ["M9", 93.580, 194.071],
  ["M9", 81.080, 228.071], ["M9", 81.080, 230.071], ["M9", 81.080, 232.071], ["M9", 81.080, 234.071], ["M9", 81.080, 236.071], ["M9", 81.080, 238.071], ["M9", 81.080, 240.071], ["M9", 81.080, 242.071], ["M9", 81.080, 244.071],
  ["M9", 93.580, 228.071], ["M9", 93.580, 230.071], ["M9", 93.580, 232.071], ["M9", 93.580, 234.071], ["M9", 93.580, 236.071], ["M9", 93.580, 238.071], ["M9", 93.580, 240.071], ["M9", 93.580, 242.071], ["M9", 93.580, 244.071],
  ["M9", 131.080, 28.071], ["M9", 131.080, 30.071], ["M9", 131.080, 32.071], ["M9", 131.080, 34.071], ["M9", 131.080, 36.071], ["M9", 131.080, 38.071], ["M9", 131.080, 40.071], ["M9", 131.080, 42.071], ["M9", 131.080, 44.071],
  ["M9", 143.580, 28.071], ["M9", 143.580, 30.071], ["M9", 143.580, 32.071], ["M9", 143.580, 34.071], ["M9", 143.580, 36.071], ["M9", 143.580, 38.071], ["M9", 143.580, 40.071], ["M9", 143.580, 42.071], ["M9", 143.580, 44.071],
  ["M9", 131.080, 78.071], ["M9", 131.080, 80.071], ["M9", 131.080, 82.071], ["M9", 131.080, 84.071], ["M9", 131.080, 86.071], ["M9", 131.080, 88.071], ["M9", 131.080, 90.071], ["M9", 131.080, 92.071], ["M9", 131.080, 94.071],
  ["M9", 143.580, 78.071], ["M9", 143.580, 80.071], ["M9", 143.580, 82.071], ["M9", 143.580, 84.071], ["M9", 143.580, 86.071], ["M9", 143.580, 88.071], ["M9", 143.580, 90.071], ["M9", 143.580, 92.071], ["M9", 143.580, 94.071],
  ["M9", 131.080, 128.071], ["M9", 131.080, 130.071], ["M9", 131.080, 132.071], ["M9", 131.080, 134.071], ["M9", 131.080, 136.071], ["M9", 131.080, 138.071], ["M9", 131.080, 140.071], ["M9", 131.080, 142.071], ["M9", 131.080, 144.071],
  ["M9", 143.580, 128.071], ["M9", 143.580, 130.071], ["M9", 143.580, 132.071], ["M9", 143.580, 134.071], ["M9", 143.580, 136.071], ["M9", 143.580, 138.071], ["M9", 143.580, 140.071], ["M9", 143.580, 142.071], ["M9", 143.580, 144.071],
  ["M9", 131.080, 178.071], ["M9", 131.080, 180.071], ["M9", 131.080, 182.071], ["M9", 131.080, 184.071], ["M9", 131.080, 186.071], ["M9", 131.080, 188.071], ["M9", 131.080, 190.071], ["M9", 131.080, 192.071], ["M9", 131.080, 194.071],
  ["M9", 143.580, 178.071], ["M9", 143.580, 180.071], ["M9", 143.580, 182.071], ["M9", 143.580, 184.071], ["M9", 143.580, 186.071], ["M9", 143.580, 188.071], ["M9", 143.580, 190.071], ["M9", 143.580, 192.071], ["M9", 143.580, 194.071],
  ["M9", 131.080, 228.071], ["M9", 131.080, 230.071], ["M9", 131.080, 232.071], ["M9", 131.080, 234.071], ["M9", 131.080, 236.071], ["M9", 131.080, 238.071], ["M9", 131.080, 240.071], ["M9", 131.080, 242.071], ["M9", 131.080, 244.071],
  ["M9", 143.580, 228.071], ["M9", 143.580, 230.071], ["M9", 143.580, 232.071], ["M9", 143.580, 234.071], ["M9", 143.580, 236.071], ["M9", 143.580, 238.071], ["M9", 143.580, 240.071], ["M9", 143.580, 242.071], ["M9", 143.580, 244.071],
  ["M9", 181.080, 28.071], ["M9", 181.080, 30.071], ["M9", 181.080, 32.071], ["M9", 181.080, 34.071], ["M9", 181.080, 36.071], ["M9", 181.080, 38.071], ["M9", 181.080, 40.071], ["M9", 181.080, 42.071], ["M9", 181.080, 44.071],
  ["M9", 193.580, 28.071], ["M9", 193.580, 30.071], ["M9", 193.580, 32.071], ["M9", 193.580, 34.071], ["M9", 193.580, 36.071], ["M9", 193.580, 38.071], ["M9", 193.580, 40.071], ["M9", 193.580, 42.071], ["M9", 193.580, 44.071],
  ["M9", 181.080, 78.071], ["M9", 181.080, 80.071], ["M9", 181.080, 82.071], ["M9", 181.080, 84.071], ["M9", 181.080, 86.071], ["M9", 181.080, 88.071], ["M9", 181.080, 90.071], ["M9", 181.080, 92.071], ["M9", 181.080, 94.071],
  ["M9", 193.580, 78.071], ["M9", 193.580, 80.071], ["M9", 193.580, 82.071], ["M9", 193.580, 84.071], ["M9", 193.580, 86.071], ["M9", 193.580, 88.071], ["M9", 193.580, 90.071], ["M9", 193.580, 92.071], ["M9", 193.580, 94.071],
  ["M9", 181.080, 128.071], ["M9", 181.080, 130.071], ["M9", 181.080, 132.071], ["M9", 181.080, 134.071], ["M9", 181.080, 136.071], ["M9", 181.080, 138.071], ["M9", 181.080, 140.071], ["M9", 181.080, 142.071], ["M9", 181.080, 144.071],
  ["M9", 193.580, 128.071], ["M9", 193.580, 130.071], ["M9", 193.580, 132.071], ["M9", 193.580, 134.071], ["M9", 193.580, 136.071], ["M9", 193.580, 138.071], ["M9", 193.580, 140.071], ["M9", 193.580, 142.071], ["M9", 193.580, 144.071],
  ["M9", 181.080, 178.071], ["M9", 181.080, 180.071], ["M9", 181.080, 182.071], ["M9", 181.080, 184.071], ["M9", 181.080, 186.071], ["M9", 181.080, 188.071], ["M9", 181.080, 190.071], ["M9", 181.080, 192.071], ["M9", 181.080, 194.071],
  ["M9", 193.580, 178.071], ["M9", 193.580, 180.071], ["M9", 193.580, 182.071], ["M9", 193.580, 184.071], ["M9", 193.580, 186.071], ["M9", 193.580, 188.071], ["M9", 193.580, 190.071], ["M9", 193.580, 192.071], ["M9", 193.580, 194.071],
  ["M9", 181.080, 228.071], ["M9", 181.080, 230.071], ["M9", 181.080, 232.071], ["M9", 181.080, 234.071], ["M9", 181.080, 236.071], ["M9", 181.080, 238.071], ["M9", 181.080, 240.071], ["M9", 181.080, 242.071], ["M9", 181.080, 244.071],
  ["M9", 193.580, 228.071], ["M9", 193.580, 230.071], ["M9", 193.580, 232.071], ["M9", 193.580, 234.071], ["M9", 193.580, 236.071], ["M9", 193.580, 238.071], ["M9", 193.580, 240.071], ["M9", 193.580, 242.071], ["M9", 193.580, 244.071],
  ["M9", 231.080, 28.071], ["M9", 231.080, 30.071], ["M9", 231.080, 32.071], ["M9", 231.080, 34.071], ["M9", 231.080, 36.071], ["M9", 231.080, 38.071], ["M9", 231.080, 40.071], ["M9", 231.080, 42.071], ["M9", 231.080, 44.071],
  ["M9", 243.580, 28.071], ["M9", 243.580, 30.071], ["M9", 243.580, 32.071], ["M9", 243.580, 34.071], ["M9", 243.580, 36.071], ["M9", 243.580, 38.071], ["M9", 243.580, 40.071], ["M9", 243.580, 42.071], ["M9", 243.580, 44.071],
  ["M9", 231.080, 78.071], ["M9", 231.080, 80.071], ["M9", 231.080, 82.071], ["M9", 231.080, 84.071], ["M9", 231.080, 86.071], ["M9", 231.080, 88.071], ["M9", 231.080, 90.071], ["M9", 231.080, 92.071], ["M9", 231.080, 94.071],
  ["M9", 243.580, 78.071], ["M9", 243.580, 80.071], ["M9", 243.580, 82.071], ["M9", 243.580, 84.071], ["M9", 243.580, 86.071], ["M9", 243.580, 88.071], ["M9", 243.580, 90.071], ["M9", 243.580, 92.071], ["M9", 243.580, 94.071],
  ["M9", 231.080, 128.071], ["M9", 231.080, 130.071], ["M9", 231.080, 132.071], ["M9", 231.080, 134.071], ["M9", 231.080, 136.071], ["M9", 231.080, 138.071], ["M9", 231.080, 140.071], ["M9", 231.080, 142.071], ["M9", 231.080, 144.071],
  ["M9", 243.580, 128.071], ["M9", 243.580, 130.071], ["M9", 243.580, 132.071], ["M9", 243.580, 134.071], ["M9", 243.580, 136.071], ["M9", 243.580, 138.071], ["M9", 243.580, 140.071], ["M9", 243.580, 142.071], ["M9", 243.580, 144.071],
  ["M9", 231.080, 178.071], ["M9", 231.080, 180.071], ["M9", 231.080, 182.071], ["M9", 231.080, 184.071], ["M9", 231.080, 186.071], ["M9", 231.080, 188.071], ["M9", 231.080, 190.071], ["M9", 231.080, 192.071], ["M9", 231.080, 194.071],
  ["M9", 243.580, 178.071], ["M9", 243.580, 180.071], ["M9", 243.580, 182.071], ["M9", 243.580, 184.071], ["M9", 243.580, 186.071], ["M9", 243.580, 188.071], ["M9", 243.580, 190.071], ["M9", 243.580, 192.071], ["M9", 243.580, 194.071],
  ["M9", 231.080, 228.071], ["M9", 231.080, 230.071], ["M9", 231.080, 232.071], ["M9", 231.080, 234.071], ["M9", 231.080, 236.071], ["M9", 231.080, 238.071], ["M9", 231.080, 240.071], ["M9", 231.080, 242.071], ["M9", 231.080, 244.071],
  ["M9", 243.580, 228.071], ["M9", 243.580, 230.071], ["M9", 243.580, 232.071], ["M9", 243.580, 234.071], ["M9", 243.580, 236.071], ["M9", 243.580, 238.071], ["M9", 243.580, 240.071], ["M9", 243.580, 242.071], ["M9", 243.580, 244.071],
  ["M9", 281.080, 28.071], ["M9", 281.080, 30.071], ["M9", 281.080, 32.071], ["M9", 281.080, 34.071], ["M9", 281.080, 36.071], ["M9", 281.080, 38.071], ["M9", 281.080, 40.071], ["M9", 281.080, 42.071], ["M9", 281.080, 44.071],
  ["M9", 293.580, 28.071], ["M9", 293.580, 30.071], ["M9", 293.580, 32.071], ["M9", 293.580, 34.071], ["M9", 293.580, 36.071], ["M9", 293.580, 38.071], ["M9", 293.580, 40.071], ["M9", 293.580, 42.071], ["M9", 293.580, 44.071],
  ["M9", 281.080, 78.071], ["M9", 281.080, 80.071], ["M9", 281.080, 82.071], ["M9", 281.080, 84.071], ["M9", 281.080, 86.071], ["M9", 281.080, 88.071], ["M9", 281.080, 90.071], ["M9", 281.080, 92.071], ["M9", 281.080, 94.071],
  ["M9", 293.580, 78.071], ["M9", 293.580, 80.071], ["M9", 293.580, 82.071], ["M9", 293.580, 84.071], ["M9", 293.580, 86.071], ["M9", 293.580, 88.071], ["M9", 293.580, 90.071], ["M9", 293.580, 92.071], ["M9", 293.580, 94.071],
  ["M9", 281.080, 128.071], ["M9", 281.080, 130.071], ["M9", 281.080, 132.071], ["M9", 281.080, 134.071], ["M9", 281.080, 136.071], ["M9", 281.080, 138.071], ["M9", 281.080, 140.071], ["M9", 281.080, 142.071], ["M9", 281.080, 144.071],
  ["M9", 293.580, 128.071], ["M9", 293.580, 130.071], ["M9", 293.580, 132.071], ["M9", 293.580, 134.071], ["M9", 293.580, 136.071], ["M9", 293.580, 138.071], ["M9", 293.580, 140.071], ["M9", 293.580, 142.071], ["M9", 293.580, 144.071],
  ["M9", 281.080, 178.071], ["M9", 281.080, 180.071], ["M9", 281.080, 182.071], ["M9", 281.080, 184.071], ["M9", 281.080, 186.071], ["M9", 281.080, 188.071], ["M9", 281.080, 190.071], ["M9", 281.080, 192.071], ["M9", 281.080, 194.071],
  ["M9", 293.580, 178.071], ["M9", 293.580, 180.071], ["M9", 293.580, 182.071], ["M9", 293.580, 184.071], ["M9", 293.580, 186.071], ["M9", 293.580, 188.071], ["M9", 293.580, 190.071], ["M9", 293.580, 192.071], ["M9", 293.580, 194.071],
  ["M9", 281.080, 228.071], ["M9", 281.080, 230.071], ["M9", 281.080, 232.071], ["M9", 281.080, 234.071], ["M9", 281.080, 236.071], ["M9", 281.080, 238.071], ["M9", 281.080, 240.071], ["M9", 281.080, 242.071], ["M9", 281.080, 244.071],
  ["M9", 293.580, 228.071], ["M9", 293.580, 230.071], ["M9", 293.580, 232.071], ["M9", 293.580, 234.071], ["M9", 293.580, 236.071], ["M9", 293.580, 238.071], ["M9", 293.580, 240.071], ["M9", 293.580, 242.071], ["M9", 293.580, 244.071],
  ["M9", 331.080, 28.071], ["M9", 331.080, 30.071], ["M9", 331.080, 32.071], ["M9", 331.080, 34.071], ["M9", 331.080, 36.071], ["M9", 331.080, 38.071], ["M9", 331.080, 40.071], ["M9", 331.080, 42.071], ["M9", 331.080, 44.071],
  ["M9", 343.580, 28.071], ["M9", 343.580, 30.071], ["M9", 343.580, 32.071], ["M9", 343.580, 34.071], ["M9", 343.580, 36.071], ["M9", 343.580, 38.071], ["M9", 343.580, 40.071], ["M9", 343.580, 42.071], ["M9", 343.580, 44.071],
  ["M9", 331.080, 78.071], ["M9", 331.080, 80.071], ["M9", 331.080, 82.071], ["M9", 331.080, 84.071], ["M9", 331.080, 86.071], ["M9", 331.080, 88.071], ["M9", 331.080, 90.071], ["M9", 331.080, 92.071], ["M9", 331.080, 94.071],
  ["M9", 343.580, 78.071], ["M9", 343.580, 80.071], ["M9", 343.580, 82.071], ["M9", 343.580, 84.071], ["M9", 343.580, 86.071], ["M9", 343.580, 88.071], ["M9", 343.580, 90.071], ["M9", 343.580, 92.071], ["M9", 343.580, 94.071],
  ["M9", 331.080, 128.071], ["M9", 331.080, 130.071], ["M9", 331.080, 132.071], ["M9", 331.080, 134.071], ["M9", 331.080, 136.071], ["M9", 331.080, 138.071], ["M9", 331.080, 140.071], ["M9", 331.080, 142.071], ["M9", 331.080, 144.071],
  ["M9", 343.580, 128.071], ["M9", 343.580, 130.071], ["M9", 343.580, 132.071], ["M9", 343.580, 134.071], ["M9", 343.580, 136.071], ["M9", 343.580, 138.071], ["M9", 343.580, 140.071], ["M9", 343.580, 142.071], ["M9", 343.580, 144.071],
  ["M9", 331.080, 178.071], ["M9", 331.080, 180.071], ["M9", 331.080, 182.071], ["M9", 331.080, 184.071], ["M9", 331.080, 186.071], ["M9", 331.080, 188.071], ["M9", 331.080, 190.071], ["M9", 331.080, 192.071], ["M9", 331.080, 194.071],
  ["M9", 343.580, 178.071], ["M9", 343.580, 180.071], ["M9", 343.580, 182.071], ["M9", 343.580, 184.071], ["M9", 343.580, 186.071], ["M9", 343.580, 188.071], ["M9", 343.580, 190.071], ["M9", 343.580, 192.071], ["M9", 343.580, 194.071],
  ["M9", 331.080, 228.071], ["M9", 331.080, 230.071], ["M9", 331.080, 232.071], ["M9", 331.080, 234.071], ["M9", 331.080, 236.071], ["M9", 331.080, 238.071], ["M9", 331.080, 240.071], ["M9", 331.080, 242.071], ["M9", 331.080, 244.071],
  ["M9", 343.580, 228.071], ["M9", 343.580, 230.071], ["M9", 343.580, 232.071], ["M9", 343.580, 234.071], ["M9", 343.580, 236.071], ["M9", 343.580, 238.071], ["M9", 343.580, 240.071], ["M9", 343.580, 242.071], ["M9", 343.580, 244.071],
]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "mre_chunk"
lef = "build/mre_chunk/views/mre_chunk.lef"
gds = "build/mre_chunk/final.gds"
lib = { slow = "build/mre_chunk/views/mre_chunk_slow.lib", typical = "build/mre_chunk/views/mre_chunk_typ.lib", fast = "build/mre_chunk/views/mre_chunk_fast.lib" }

[[macro]]
name = "mre_slice"
lef = "build/mre_slice/views/mre_slice.lef"
gds = "build/mre_slice/final.gds"
lib = { slow = "build/mre_slice/views/mre_slice_slow.lib", typical = "build/mre_slice/views/mre_slice_typ.lib", fast = "build/mre_slice/views/mre_slice_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["pkt_rst_n"]
to = ["u_chunk.pkt_rst_n", "u_slice0.pkt_rst_n", "u_slice1.pkt_rst_n", "u_slice2.pkt_rst_n", "u_slice3.pkt_rst_n"]
modes = ["func"]
reason = "each partition takes the raw packet reset and synchronizes it itself; its own run checks that synchronizer with the reset scheme"

[[crossing]]
scheme = "reset"
from = ["pkt_rst_n", "apb_presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously; each reaches its domains only through a reset synchronizer, and the APB side synchronizes the packet reset to fail accesses during it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_regs.acknowledge_q"]
reason = "the four-phase APB handshake: the request crosses into the packet domain and the acknowledge back, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address_q", "u_apb.data_q", "u_apb.write_q"]
reason = "the access is held stable from one APB cycle before the request rises until the acknowledge returns, and is read only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data_q", "u_regs.response_error_q"]
reason = "the response is held while the acknowledge is high and is read only behind the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
