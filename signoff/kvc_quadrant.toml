include = "signoff/kvc_quadrant.limits.toml"
design = "designs/kvc_quadrant.json"

[files]
synth = "build/flow/kvc_quadrant/synth/kvc_quadrant.v"
def = "build/flow/kvc_quadrant/final.def"
gds = "build/flow/kvc_quadrant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvc_quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvc_quadrant_shift.sdc"]

# PORT BUDGETS
# Test ports carry nothing in functional operation.
[[timing.port]]
name = ["test_mode", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# POWER SOURCES
# Bumps on the M9 straps, written by flow/kvc_quadrant/bumps.tcl from the grid: a 40 um grid per
# rail, 40 x 20 um over the SRAM rows, each 16 um pad as points along the straps under it.
[power]
sources.VDD = [
  ["M9", 15.680, 6.00], ["M9", 15.680, 12.00], ["M9", 15.680, 18.00], ["M9", 5.680, 6.00], ["M9", 5.680, 12.00],
  ["M9", 5.680, 18.00], ["M9", 15.680, 26.00], ["M9", 15.680, 32.00], ["M9", 15.680, 38.00], ["M9", 5.680, 26.00],
  ["M9", 5.680, 32.00], ["M9", 5.680, 38.00], ["M9", 15.680, 46.00], ["M9", 15.680, 52.00], ["M9", 15.680, 58.00],
  ["M9", 5.680, 46.00], ["M9", 5.680, 52.00], ["M9", 5.680, 58.00], ["M9", 15.680, 66.00], ["M9", 15.680, 72.00],
  ["M9", 15.680, 78.00], ["M9", 5.680, 66.00], ["M9", 5.680, 72.00], ["M9", 5.680, 78.00], ["M9", 15.680, 86.00],
  ["M9", 15.680, 92.00], ["M9", 15.680, 98.00], ["M9", 5.680, 86.00], ["M9", 5.680, 92.00], ["M9", 5.680, 98.00],
  ["M9", 15.680, 126.00], ["M9", 15.680, 132.00], ["M9", 15.680, 138.00], ["M9", 5.680, 126.00], ["M9", 5.680, 132.00],
  ["M9", 5.680, 138.00], ["M9", 15.680, 166.00], ["M9", 15.680, 172.00], ["M9", 15.680, 178.00], ["M9", 5.680, 166.00],
  ["M9", 5.680, 172.00], ["M9", 5.680, 178.00], ["M9", 15.680, 206.00], ["M9", 15.680, 212.00], ["M9", 15.680, 218.00],
  ["M9", 5.680, 206.00], ["M9", 5.680, 212.00], ["M9", 5.680, 218.00], ["M9", 15.680, 246.00], ["M9", 15.680, 252.00],
  ["M9", 15.680, 258.00], ["M9", 5.680, 246.00], ["M9", 5.680, 252.00], ["M9", 5.680, 258.00], ["M9", 55.680, 6.00],
  ["M9", 55.680, 12.00], ["M9", 55.680, 18.00], ["M9", 45.680, 6.00], ["M9", 45.680, 12.00], ["M9", 45.680, 18.00],
  ["M9", 55.680, 26.00], ["M9", 55.680, 32.00], ["M9", 55.680, 38.00], ["M9", 45.680, 26.00], ["M9", 45.680, 32.00],
  ["M9", 45.680, 38.00], ["M9", 55.680, 46.00], ["M9", 55.680, 52.00], ["M9", 55.680, 58.00], ["M9", 45.680, 46.00],
  ["M9", 45.680, 52.00], ["M9", 45.680, 58.00], ["M9", 55.680, 66.00], ["M9", 55.680, 72.00], ["M9", 55.680, 78.00],
  ["M9", 45.680, 66.00], ["M9", 45.680, 72.00], ["M9", 45.680, 78.00], ["M9", 55.680, 86.00], ["M9", 55.680, 92.00],
  ["M9", 55.680, 98.00], ["M9", 45.680, 86.00], ["M9", 45.680, 92.00], ["M9", 45.680, 98.00], ["M9", 55.680, 126.00],
  ["M9", 55.680, 132.00], ["M9", 55.680, 138.00], ["M9", 45.680, 126.00], ["M9", 45.680, 132.00], ["M9", 45.680, 138.00],
  ["M9", 55.680, 166.00], ["M9", 55.680, 172.00], ["M9", 55.680, 178.00], ["M9", 45.680, 166.00], ["M9", 45.680, 172.00],
  ["M9", 45.680, 178.00], ["M9", 55.680, 206.00], ["M9", 55.680, 212.00], ["M9", 55.680, 218.00], ["M9", 45.680, 206.00],
  ["M9", 45.680, 212.00], ["M9", 45.680, 218.00], ["M9", 55.680, 246.00], ["M9", 55.680, 252.00], ["M9", 55.680, 258.00],
  ["M9", 45.680, 246.00], ["M9", 45.680, 252.00], ["M9", 45.680, 258.00], ["M9", 95.680, 6.00], ["M9", 95.680, 12.00],
  ["M9", 95.680, 18.00], ["M9", 85.680, 6.00], ["M9", 85.680, 12.00], ["M9", 85.680, 18.00], ["M9", 95.680, 26.00],
  ["M9", 95.680, 32.00], ["M9", 95.680, 38.00], ["M9", 85.680, 26.00], ["M9", 85.680, 32.00], ["M9", 85.680, 38.00],
  ["M9", 95.680, 46.00], ["M9", 95.680, 52.00], ["M9", 95.680, 58.00], ["M9", 85.680, 46.00], ["M9", 85.680, 52.00],
  ["M9", 85.680, 58.00], ["M9", 95.680, 66.00], ["M9", 95.680, 72.00], ["M9", 95.680, 78.00], ["M9", 85.680, 66.00],
  ["M9", 85.680, 72.00], ["M9", 85.680, 78.00], ["M9", 95.680, 86.00], ["M9", 95.680, 92.00], ["M9", 95.680, 98.00],
  ["M9", 85.680, 86.00], ["M9", 85.680, 92.00], ["M9", 85.680, 98.00], ["M9", 95.680, 126.00], ["M9", 95.680, 132.00],
  ["M9", 95.680, 138.00], ["M9", 85.680, 126.00], ["M9", 85.680, 132.00], ["M9", 85.680, 138.00], ["M9", 95.680, 166.00],
  ["M9", 95.680, 172.00], ["M9", 95.680, 178.00], ["M9", 85.680, 166.00], ["M9", 85.680, 172.00], ["M9", 85.680, 178.00],
  ["M9", 95.680, 206.00], ["M9", 95.680, 212.00], ["M9", 95.680, 218.00], ["M9", 85.680, 206.00], ["M9", 85.680, 212.00],
  ["M9", 85.680, 218.00], ["M9", 95.680, 246.00], ["M9", 95.680, 252.00], ["M9", 95.680, 258.00], ["M9", 85.680, 246.00],
  ["M9", 85.680, 252.00], ["M9", 85.680, 258.00], ["M9", 135.680, 6.00], ["M9", 135.680, 12.00], ["M9", 135.680, 18.00],
  ["M9", 125.680, 6.00], ["M9", 125.680, 12.00], ["M9", 125.680, 18.00], ["M9", 135.680, 46.00], ["M9", 135.680, 52.00],
  ["M9", 135.680, 58.00], ["M9", 125.680, 46.00], ["M9", 125.680, 52.00], ["M9", 125.680, 58.00], ["M9", 135.680, 86.00],
  ["M9", 135.680, 92.00], ["M9", 135.680, 98.00], ["M9", 125.680, 86.00], ["M9", 125.680, 92.00], ["M9", 125.680, 98.00],
  ["M9", 135.680, 126.00], ["M9", 135.680, 132.00], ["M9", 135.680, 138.00], ["M9", 125.680, 126.00], ["M9", 125.680, 132.00],
  ["M9", 125.680, 138.00], ["M9", 135.680, 166.00], ["M9", 135.680, 172.00], ["M9", 135.680, 178.00], ["M9", 125.680, 166.00],
  ["M9", 125.680, 172.00], ["M9", 125.680, 178.00], ["M9", 135.680, 206.00], ["M9", 135.680, 212.00], ["M9", 135.680, 218.00],
  ["M9", 125.680, 206.00], ["M9", 125.680, 212.00], ["M9", 125.680, 218.00], ["M9", 135.680, 246.00], ["M9", 135.680, 252.00],
  ["M9", 135.680, 258.00], ["M9", 125.680, 246.00], ["M9", 125.680, 252.00], ["M9", 125.680, 258.00], ["M9", 175.680, 6.00],
  ["M9", 175.680, 12.00], ["M9", 175.680, 18.00], ["M9", 165.680, 6.00], ["M9", 165.680, 12.00], ["M9", 165.680, 18.00],
  ["M9", 175.680, 46.00], ["M9", 175.680, 52.00], ["M9", 175.680, 58.00], ["M9", 165.680, 46.00], ["M9", 165.680, 52.00],
  ["M9", 165.680, 58.00], ["M9", 175.680, 86.00], ["M9", 175.680, 92.00], ["M9", 175.680, 98.00], ["M9", 165.680, 86.00],
  ["M9", 165.680, 92.00], ["M9", 165.680, 98.00], ["M9", 175.680, 126.00], ["M9", 175.680, 132.00], ["M9", 175.680, 138.00],
  ["M9", 165.680, 126.00], ["M9", 165.680, 132.00], ["M9", 165.680, 138.00], ["M9", 175.680, 166.00], ["M9", 175.680, 172.00],
  ["M9", 175.680, 178.00], ["M9", 165.680, 166.00], ["M9", 165.680, 172.00], ["M9", 165.680, 178.00], ["M9", 175.680, 206.00],
  ["M9", 175.680, 212.00], ["M9", 175.680, 218.00], ["M9", 165.680, 206.00], ["M9", 165.680, 212.00], ["M9", 165.680, 218.00],
  ["M9", 175.680, 246.00], ["M9", 175.680, 252.00], ["M9", 175.680, 258.00], ["M9", 165.680, 246.00], ["M9", 165.680, 252.00],
  ["M9", 165.680, 258.00], ["M9", 215.680, 6.00], ["M9", 215.680, 12.00], ["M9", 215.680, 18.00], ["M9", 205.680, 6.00],
  ["M9", 205.680, 12.00], ["M9", 205.680, 18.00], ["M9", 215.680, 46.00], ["M9", 215.680, 52.00], ["M9", 215.680, 58.00],
  ["M9", 205.680, 46.00], ["M9", 205.680, 52.00], ["M9", 205.680, 58.00], ["M9", 215.680, 86.00], ["M9", 215.680, 92.00],
  ["M9", 215.680, 98.00], ["M9", 205.680, 86.00], ["M9", 205.680, 92.00], ["M9", 205.680, 98.00], ["M9", 215.680, 126.00],
  ["M9", 215.680, 132.00], ["M9", 215.680, 138.00], ["M9", 205.680, 126.00], ["M9", 205.680, 132.00], ["M9", 205.680, 138.00],
  ["M9", 215.680, 166.00], ["M9", 215.680, 172.00], ["M9", 215.680, 178.00], ["M9", 205.680, 166.00], ["M9", 205.680, 172.00],
  ["M9", 205.680, 178.00], ["M9", 215.680, 206.00], ["M9", 215.680, 212.00], ["M9", 215.680, 218.00], ["M9", 205.680, 206.00],
  ["M9", 205.680, 212.00], ["M9", 205.680, 218.00], ["M9", 215.680, 246.00], ["M9", 215.680, 252.00], ["M9", 215.680, 258.00],
  ["M9", 205.680, 246.00], ["M9", 205.680, 252.00], ["M9", 205.680, 258.00], ["M9", 255.680, 6.00], ["M9", 255.680, 12.00],
  ["M9", 255.680, 18.00], ["M9", 245.680, 6.00], ["M9", 245.680, 12.00], ["M9", 245.680, 18.00], ["M9", 255.680, 46.00],
  ["M9", 255.680, 52.00], ["M9", 255.680, 58.00], ["M9", 245.680, 46.00], ["M9", 245.680, 52.00], ["M9", 245.680, 58.00],
  ["M9", 255.680, 86.00], ["M9", 255.680, 92.00], ["M9", 255.680, 98.00], ["M9", 245.680, 86.00], ["M9", 245.680, 92.00],
  ["M9", 245.680, 98.00], ["M9", 255.680, 126.00], ["M9", 255.680, 132.00], ["M9", 255.680, 138.00], ["M9", 245.680, 126.00],
  ["M9", 245.680, 132.00], ["M9", 245.680, 138.00], ["M9", 255.680, 166.00], ["M9", 255.680, 172.00], ["M9", 255.680, 178.00],
  ["M9", 245.680, 166.00], ["M9", 245.680, 172.00], ["M9", 245.680, 178.00], ["M9", 255.680, 206.00], ["M9", 255.680, 212.00],
  ["M9", 255.680, 218.00], ["M9", 245.680, 206.00], ["M9", 245.680, 212.00], ["M9", 245.680, 218.00], ["M9", 255.680, 246.00],
  ["M9", 255.680, 252.00], ["M9", 255.680, 258.00], ["M9", 245.680, 246.00], ["M9", 245.680, 252.00], ["M9", 245.680, 258.00],
  ["M9", 295.680, 6.00], ["M9", 295.680, 12.00], ["M9", 295.680, 18.00], ["M9", 285.680, 6.00], ["M9", 285.680, 12.00],
  ["M9", 285.680, 18.00], ["M9", 295.680, 46.00], ["M9", 295.680, 52.00], ["M9", 295.680, 58.00], ["M9", 285.680, 46.00],
  ["M9", 285.680, 52.00], ["M9", 285.680, 58.00], ["M9", 295.680, 86.00], ["M9", 295.680, 92.00], ["M9", 295.680, 98.00],
  ["M9", 285.680, 86.00], ["M9", 285.680, 92.00], ["M9", 285.680, 98.00], ["M9", 295.680, 126.00], ["M9", 295.680, 132.00],
  ["M9", 295.680, 138.00], ["M9", 285.680, 126.00], ["M9", 285.680, 132.00], ["M9", 285.680, 138.00], ["M9", 295.680, 166.00],
  ["M9", 295.680, 172.00], ["M9", 295.680, 178.00], ["M9", 285.680, 166.00], ["M9", 285.680, 172.00], ["M9", 285.680, 178.00],
  ["M9", 295.680, 206.00], ["M9", 295.680, 212.00], ["M9", 295.680, 218.00], ["M9", 285.680, 206.00], ["M9", 285.680, 212.00],
  ["M9", 285.680, 218.00], ["M9", 295.680, 246.00], ["M9", 295.680, 252.00], ["M9", 295.680, 258.00], ["M9", 285.680, 246.00],
  ["M9", 285.680, 252.00], ["M9", 285.680, 258.00], ["M9", 335.680, 6.00], ["M9", 335.680, 12.00], ["M9", 335.680, 18.00],
  ["M9", 325.680, 6.00], ["M9", 325.680, 12.00], ["M9", 325.680, 18.00], ["M9", 335.680, 46.00], ["M9", 335.680, 52.00],
  ["M9", 335.680, 58.00], ["M9", 325.680, 46.00], ["M9", 325.680, 52.00], ["M9", 325.680, 58.00], ["M9", 335.680, 86.00],
  ["M9", 335.680, 92.00], ["M9", 335.680, 98.00], ["M9", 325.680, 86.00], ["M9", 325.680, 92.00], ["M9", 325.680, 98.00],
  ["M9", 335.680, 126.00], ["M9", 335.680, 132.00], ["M9", 335.680, 138.00], ["M9", 325.680, 126.00], ["M9", 325.680, 132.00],
  ["M9", 325.680, 138.00], ["M9", 335.680, 166.00], ["M9", 335.680, 172.00], ["M9", 335.680, 178.00], ["M9", 325.680, 166.00],
  ["M9", 325.680, 172.00], ["M9", 325.680, 178.00], ["M9", 335.680, 206.00], ["M9", 335.680, 212.00], ["M9", 335.680, 218.00],
  ["M9", 325.680, 206.00], ["M9", 325.680, 212.00], ["M9", 325.680, 218.00], ["M9", 335.680, 246.00], ["M9", 335.680, 252.00],
  ["M9", 335.680, 258.00], ["M9", 325.680, 246.00], ["M9", 325.680, 252.00], ["M9", 325.680, 258.00], ["M9", 375.680, 6.00],
  ["M9", 375.680, 12.00], ["M9", 375.680, 18.00], ["M9", 365.680, 6.00], ["M9", 365.680, 12.00], ["M9", 365.680, 18.00],
  ["M9", 375.680, 26.00], ["M9", 375.680, 32.00], ["M9", 375.680, 38.00], ["M9", 365.680, 26.00], ["M9", 365.680, 32.00],
  ["M9", 365.680, 38.00], ["M9", 375.680, 46.00], ["M9", 375.680, 52.00], ["M9", 375.680, 58.00], ["M9", 365.680, 46.00],
  ["M9", 365.680, 52.00], ["M9", 365.680, 58.00], ["M9", 375.680, 66.00], ["M9", 375.680, 72.00], ["M9", 375.680, 78.00],
  ["M9", 365.680, 66.00], ["M9", 365.680, 72.00], ["M9", 365.680, 78.00], ["M9", 375.680, 86.00], ["M9", 375.680, 92.00],
  ["M9", 375.680, 98.00], ["M9", 365.680, 86.00], ["M9", 365.680, 92.00], ["M9", 365.680, 98.00], ["M9", 375.680, 126.00],
  ["M9", 375.680, 132.00], ["M9", 375.680, 138.00], ["M9", 365.680, 126.00], ["M9", 365.680, 132.00], ["M9", 365.680, 138.00],
  ["M9", 375.680, 166.00], ["M9", 375.680, 172.00], ["M9", 375.680, 178.00], ["M9", 365.680, 166.00], ["M9", 365.680, 172.00],
  ["M9", 365.680, 178.00], ["M9", 375.680, 206.00], ["M9", 375.680, 212.00], ["M9", 375.680, 218.00], ["M9", 365.680, 206.00],
  ["M9", 365.680, 212.00], ["M9", 365.680, 218.00], ["M9", 375.680, 246.00], ["M9", 375.680, 252.00], ["M9", 375.680, 258.00],
  ["M9", 365.680, 246.00], ["M9", 365.680, 252.00], ["M9", 365.680, 258.00], ["M9", 415.680, 6.00], ["M9", 415.680, 12.00],
  ["M9", 415.680, 18.00], ["M9", 405.680, 6.00], ["M9", 405.680, 12.00], ["M9", 405.680, 18.00], ["M9", 415.680, 26.00],
  ["M9", 415.680, 32.00], ["M9", 415.680, 38.00], ["M9", 405.680, 26.00], ["M9", 405.680, 32.00], ["M9", 405.680, 38.00],
  ["M9", 415.680, 46.00], ["M9", 415.680, 52.00], ["M9", 415.680, 58.00], ["M9", 405.680, 46.00], ["M9", 405.680, 52.00],
  ["M9", 405.680, 58.00], ["M9", 415.680, 66.00], ["M9", 415.680, 72.00], ["M9", 415.680, 78.00], ["M9", 405.680, 66.00],
  ["M9", 405.680, 72.00], ["M9", 405.680, 78.00], ["M9", 415.680, 86.00], ["M9", 415.680, 92.00], ["M9", 415.680, 98.00],
  ["M9", 405.680, 86.00], ["M9", 405.680, 92.00], ["M9", 405.680, 98.00], ["M9", 415.680, 126.00], ["M9", 415.680, 132.00],
  ["M9", 415.680, 138.00], ["M9", 405.680, 126.00], ["M9", 405.680, 132.00], ["M9", 405.680, 138.00], ["M9", 415.680, 166.00],
  ["M9", 415.680, 172.00], ["M9", 415.680, 178.00], ["M9", 405.680, 166.00], ["M9", 405.680, 172.00], ["M9", 405.680, 178.00],
  ["M9", 415.680, 206.00], ["M9", 415.680, 212.00], ["M9", 415.680, 218.00], ["M9", 405.680, 206.00], ["M9", 405.680, 212.00],
  ["M9", 405.680, 218.00], ["M9", 415.680, 246.00], ["M9", 415.680, 252.00], ["M9", 415.680, 258.00], ["M9", 405.680, 246.00],
  ["M9", 405.680, 252.00], ["M9", 405.680, 258.00]
]
sources.VSS = [
  ["M9", 33.080, 6.00], ["M9", 33.080, 12.00], ["M9", 33.080, 18.00], ["M9", 33.080, 26.00], ["M9", 33.080, 32.00],
  ["M9", 33.080, 38.00], ["M9", 33.080, 46.00], ["M9", 33.080, 52.00], ["M9", 33.080, 58.00], ["M9", 33.080, 66.00],
  ["M9", 33.080, 72.00], ["M9", 33.080, 78.00], ["M9", 33.080, 106.00], ["M9", 33.080, 112.00], ["M9", 33.080, 118.00],
  ["M9", 33.080, 146.00], ["M9", 33.080, 152.00], ["M9", 33.080, 158.00], ["M9", 33.080, 186.00], ["M9", 33.080, 192.00],
  ["M9", 33.080, 198.00], ["M9", 33.080, 226.00], ["M9", 33.080, 232.00], ["M9", 33.080, 238.00], ["M9", 33.080, 266.00],
  ["M9", 33.080, 272.00], ["M9", 33.080, 278.00], ["M9", 73.080, 6.00], ["M9", 73.080, 12.00], ["M9", 73.080, 18.00],
  ["M9", 73.080, 26.00], ["M9", 73.080, 32.00], ["M9", 73.080, 38.00], ["M9", 73.080, 46.00], ["M9", 73.080, 52.00],
  ["M9", 73.080, 58.00], ["M9", 73.080, 66.00], ["M9", 73.080, 72.00], ["M9", 73.080, 78.00], ["M9", 73.080, 106.00],
  ["M9", 73.080, 112.00], ["M9", 73.080, 118.00], ["M9", 73.080, 146.00], ["M9", 73.080, 152.00], ["M9", 73.080, 158.00],
  ["M9", 73.080, 186.00], ["M9", 73.080, 192.00], ["M9", 73.080, 198.00], ["M9", 73.080, 226.00], ["M9", 73.080, 232.00],
  ["M9", 73.080, 238.00], ["M9", 73.080, 266.00], ["M9", 73.080, 272.00], ["M9", 73.080, 278.00], ["M9", 113.080, 26.00],
  ["M9", 113.080, 32.00], ["M9", 113.080, 38.00], ["M9", 113.080, 66.00], ["M9", 113.080, 72.00], ["M9", 113.080, 78.00],
  ["M9", 113.080, 106.00], ["M9", 113.080, 112.00], ["M9", 113.080, 118.00], ["M9", 113.080, 146.00], ["M9", 113.080, 152.00],
  ["M9", 113.080, 158.00], ["M9", 113.080, 186.00], ["M9", 113.080, 192.00], ["M9", 113.080, 198.00], ["M9", 113.080, 226.00],
  ["M9", 113.080, 232.00], ["M9", 113.080, 238.00], ["M9", 113.080, 266.00], ["M9", 113.080, 272.00], ["M9", 113.080, 278.00],
  ["M9", 153.080, 26.00], ["M9", 153.080, 32.00], ["M9", 153.080, 38.00], ["M9", 153.080, 66.00], ["M9", 153.080, 72.00],
  ["M9", 153.080, 78.00], ["M9", 153.080, 106.00], ["M9", 153.080, 112.00], ["M9", 153.080, 118.00], ["M9", 153.080, 146.00],
  ["M9", 153.080, 152.00], ["M9", 153.080, 158.00], ["M9", 153.080, 186.00], ["M9", 153.080, 192.00], ["M9", 153.080, 198.00],
  ["M9", 153.080, 226.00], ["M9", 153.080, 232.00], ["M9", 153.080, 238.00], ["M9", 153.080, 266.00], ["M9", 153.080, 272.00],
  ["M9", 153.080, 278.00], ["M9", 193.080, 26.00], ["M9", 193.080, 32.00], ["M9", 193.080, 38.00], ["M9", 193.080, 66.00],
  ["M9", 193.080, 72.00], ["M9", 193.080, 78.00], ["M9", 193.080, 106.00], ["M9", 193.080, 112.00], ["M9", 193.080, 118.00],
  ["M9", 193.080, 146.00], ["M9", 193.080, 152.00], ["M9", 193.080, 158.00], ["M9", 193.080, 186.00], ["M9", 193.080, 192.00],
  ["M9", 193.080, 198.00], ["M9", 193.080, 226.00], ["M9", 193.080, 232.00], ["M9", 193.080, 238.00], ["M9", 193.080, 266.00],
  ["M9", 193.080, 272.00], ["M9", 193.080, 278.00], ["M9", 233.080, 26.00], ["M9", 233.080, 32.00], ["M9", 233.080, 38.00],
  ["M9", 233.080, 66.00], ["M9", 233.080, 72.00], ["M9", 233.080, 78.00], ["M9", 233.080, 106.00], ["M9", 233.080, 112.00],
  ["M9", 233.080, 118.00], ["M9", 233.080, 146.00], ["M9", 233.080, 152.00], ["M9", 233.080, 158.00], ["M9", 233.080, 186.00],
  ["M9", 233.080, 192.00], ["M9", 233.080, 198.00], ["M9", 233.080, 226.00], ["M9", 233.080, 232.00], ["M9", 233.080, 238.00],
  ["M9", 233.080, 266.00], ["M9", 233.080, 272.00], ["M9", 233.080, 278.00], ["M9", 273.080, 26.00], ["M9", 273.080, 32.00],
  ["M9", 273.080, 38.00], ["M9", 273.080, 66.00], ["M9", 273.080, 72.00], ["M9", 273.080, 78.00], ["M9", 273.080, 106.00],
  ["M9", 273.080, 112.00], ["M9", 273.080, 118.00], ["M9", 273.080, 146.00], ["M9", 273.080, 152.00], ["M9", 273.080, 158.00],
  ["M9", 273.080, 186.00], ["M9", 273.080, 192.00], ["M9", 273.080, 198.00], ["M9", 273.080, 226.00], ["M9", 273.080, 232.00],
  ["M9", 273.080, 238.00], ["M9", 273.080, 266.00], ["M9", 273.080, 272.00], ["M9", 273.080, 278.00], ["M9", 313.080, 26.00],
  ["M9", 313.080, 32.00], ["M9", 313.080, 38.00], ["M9", 313.080, 66.00], ["M9", 313.080, 72.00], ["M9", 313.080, 78.00],
  ["M9", 313.080, 106.00], ["M9", 313.080, 112.00], ["M9", 313.080, 118.00], ["M9", 313.080, 146.00], ["M9", 313.080, 152.00],
  ["M9", 313.080, 158.00], ["M9", 313.080, 186.00], ["M9", 313.080, 192.00], ["M9", 313.080, 198.00], ["M9", 313.080, 226.00],
  ["M9", 313.080, 232.00], ["M9", 313.080, 238.00], ["M9", 313.080, 266.00], ["M9", 313.080, 272.00], ["M9", 313.080, 278.00],
  ["M9", 353.080, 6.00], ["M9", 353.080, 12.00], ["M9", 353.080, 18.00], ["M9", 353.080, 26.00], ["M9", 353.080, 32.00],
  ["M9", 353.080, 38.00], ["M9", 353.080, 46.00], ["M9", 353.080, 52.00], ["M9", 353.080, 58.00], ["M9", 353.080, 66.00],
  ["M9", 353.080, 72.00], ["M9", 353.080, 78.00], ["M9", 353.080, 106.00], ["M9", 353.080, 112.00], ["M9", 353.080, 118.00],
  ["M9", 353.080, 146.00], ["M9", 353.080, 152.00], ["M9", 353.080, 158.00], ["M9", 353.080, 186.00], ["M9", 353.080, 192.00],
  ["M9", 353.080, 198.00], ["M9", 353.080, 226.00], ["M9", 353.080, 232.00], ["M9", 353.080, 238.00], ["M9", 353.080, 266.00],
  ["M9", 353.080, 272.00], ["M9", 353.080, 278.00], ["M9", 393.080, 6.00], ["M9", 393.080, 12.00], ["M9", 393.080, 18.00],
  ["M9", 393.080, 26.00], ["M9", 393.080, 32.00], ["M9", 393.080, 38.00], ["M9", 393.080, 46.00], ["M9", 393.080, 52.00],
  ["M9", 393.080, 58.00], ["M9", 393.080, 66.00], ["M9", 393.080, 72.00], ["M9", 393.080, 78.00], ["M9", 393.080, 106.00],
  ["M9", 393.080, 112.00], ["M9", 393.080, 118.00], ["M9", 393.080, 146.00], ["M9", 393.080, 152.00], ["M9", 393.080, 158.00],
  ["M9", 393.080, 186.00], ["M9", 393.080, 192.00], ["M9", 393.080, 198.00], ["M9", 393.080, 226.00], ["M9", 393.080, 232.00],
  ["M9", 393.080, 238.00], ["M9", 393.080, 266.00], ["M9", 393.080, 272.00], ["M9", 393.080, 278.00]
]

[[macro]]
name = "kvc_vault"
lef = "build/flow/kvc_vault/kvc_vault.lef"
gds = "build/flow/kvc_vault/final.gds"
lib = { slow = "build/flow/kvc_vault/kvc_vault_SS.lib", typical = "build/flow/kvc_vault/kvc_vault_TT.lib", fast = "build/flow/kvc_vault/kvc_vault_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized into ck_core and ck_link by kvc_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n"]
modes = ["shift"]
reason = "in shift the synchronizers are plain scan flops on ck_scan"

# LINK FIFOS AND CREDITS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray", "u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, each bit through kvc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.u_wr_control.*", "u_rx_fifo.u_rd_control.*", "u_tx_fifo.u_wr_control.*", "u_tx_fifo.u_rd_control.*"]
reason = "the FIFO sides' up flags of the stop, clear and run handshake, through kvc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.free_gray0", "u_ingress.free_gray1"]
reason = "Gray-coded counters of freed ingress places, each bit through kvc_sync into ck_link"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.up_q"]
reason = "link-up flag of the receiver, through kvc_sync into ck_core for the configuration registers"

[[crossing]]
scheme = "other"
from = ["u_link_rx.data_q*"]
to = ["scan_out"]
modes = ["func"]
reason = "a top scan chain may end on a ck_link register; scan_out carries data only in shift, where every register is on ck_scan"

[[crossing]]
scheme = "other"
from = ["u_vault*.tsv_ck"]
to = ["tsv*_ck"]
modes = ["shift"]
reason = "each vault's forwarded TSV clock, which in shift comes from ck_scan through the vault; the partition's view gives it no arc, so it reads as asynchronous"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage", "u_tx_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"
