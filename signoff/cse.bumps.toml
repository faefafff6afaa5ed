# Bump feed points, written by flow/cse/bumps.tcl from the power grid: do not edit
# 14 x 3 bumps at 50 um pitch from (15.902, 18.175) um
[power]
sources.VDD = [
    ["M9", 17.464, 13.175],
    ["M9", 17.464, 18.175],
    ["M9", 17.464, 23.175],
    ["M9", 11.214, 13.175],
    ["M9", 11.214, 18.175],
    ["M9", 11.214, 23.175],
    ["M9", 17.464, 113.175],
    ["M9", 17.464, 118.175],
    ["M9", 17.464, 123.175],
    ["M9", 11.214, 113.175],
    ["M9", 11.214, 118.175],
    ["M9", 11.214, 123.175],
    ["M9", 67.464, 63.175],
    ["M9", 67.464, 68.175],
    ["M9", 67.464, 73.175],
    ["M9", 61.214, 63.175],
    ["M9", 61.214, 68.175],
    ["M9", 61.214, 73.175],
    ["M9", 117.464, 13.175],
    ["M9", 117.464, 18.175],
    ["M9", 117.464, 23.175],
    ["M9", 111.214, 13.175],
    ["M9", 111.214, 18.175],
    ["M9", 111.214, 23.175],
    ["M9", 117.464, 113.175],
    ["M9", 117.464, 118.175],
    ["M9", 117.464, 123.175],
    ["M9", 111.214, 113.175],
    ["M9", 111.214, 118.175],
    ["M9", 111.214, 123.175],
    ["M9", 167.464, 63.175],
    ["M9", 167.464, 68.175],
    ["M9", 167.464, 73.175],
    ["M9", 161.214, 63.175],
    ["M9", 161.214, 68.175],
    ["M9", 161.214, 73.175],
    ["M9", 217.464, 13.175],
    ["M9", 217.464, 18.175],
    ["M9", 217.464, 23.175],
    ["M9", 211.214, 13.175],
    ["M9", 211.214, 18.175],
    ["M9", 211.214, 23.175],
    ["M9", 217.464, 113.175],
    ["M9", 217.464, 118.175],
    ["M9", 217.464, 123.175],
    ["M9", 211.214, 113.175],
    ["M9", 211.214, 118.175],
    ["M9", 211.214, 123.175],
    ["M9", 267.464, 63.175],
    ["M9", 267.464, 68.175],
    ["M9", 267.464, 73.175],
    ["M9", 261.214, 63.175],
    ["M9", 261.214, 68.175],
    ["M9", 261.214, 73.175],
    ["M9", 317.464, 13.175],
    ["M9", 317.464, 18.175],
    ["M9", 317.464, 23.175],
    ["M9", 311.214, 13.175],
    ["M9", 311.214, 18.175],
    ["M9", 311.214, 23.175],
    ["M9", 317.464, 113.175],
    ["M9", 317.464, 118.175],
    ["M9", 317.464, 123.175],
    ["M9", 311.214, 113.175],
    ["M9", 311.214, 118.175],
    ["M9", 311.214, 123.175],
    ["M9", 367.464, 63.175],
    ["M9", 367.464, 68.175],
    ["M9", 367.464, 73.175],
    ["M9", 361.214, 63.175],
    ["M9", 361.214, 68.175],
    ["M9", 361.214, 73.175],
    ["M9", 417.464, 13.175],
    ["M9", 417.464, 18.175],
    ["M9", 417.464, 23.175],
    ["M9", 411.214, 13.175],
    ["M9", 411.214, 18.175],
    ["M9", 411.214, 23.175],
    ["M9", 417.464, 113.175],
    ["M9", 417.464, 118.175],
    ["M9", 417.464, 123.175],
    ["M9", 411.214, 113.175],
    ["M9", 411.214, 118.175],
    ["M9", 411.214, 123.175],
    ["M9", 467.464, 63.175],
    ["M9", 467.464, 68.175],
    ["M9", 467.464, 73.175],
    ["M9", 461.214, 63.175],
    ["M9", 461.214, 68.175],
    ["M9", 461.214, 73.175],
    ["M9", 517.464, 13.175],
    ["M9", 517.464, 18.175],
    ["M9", 517.464, 23.175],
    ["M9", 511.214, 13.175],
    ["M9", 511.214, 18.175],
    ["M9", 511.214, 23.175],
    ["M9", 517.464, 113.175],
    ["M9", 517.464, 118.175],
    ["M9", 517.464, 123.175],
    ["M9", 511.214, 113.175],
    ["M9", 511.214, 118.175],
    ["M9", 511.214, 123.175],
    ["M9", 567.464, 63.175],
    ["M9", 567.464, 68.175],
    ["M9", 567.464, 73.175],
    ["M9", 561.214, 63.175],
    ["M9", 561.214, 68.175],
    ["M9", 561.214, 73.175],
    ["M9", 617.464, 13.175],
    ["M9", 617.464, 18.175],
    ["M9", 617.464, 23.175],
    ["M9", 611.214, 13.175],
    ["M9", 611.214, 18.175],
    ["M9", 611.214, 23.175],
    ["M9", 617.464, 113.175],
    ["M9", 617.464, 118.175],
    ["M9", 617.464, 123.175],
    ["M9", 611.214, 113.175],
    ["M9", 611.214, 118.175],
    ["M9", 611.214, 123.175],
    ["M9", 667.464, 63.175],
    ["M9", 667.464, 68.175],
    ["M9", 667.464, 73.175],
    ["M9", 661.214, 63.175],
    ["M9", 661.214, 68.175],
    ["M9", 661.214, 73.175],
]
sources.VSS = [
    ["M9", 20.589, 63.175],
    ["M9", 20.589, 68.175],
    ["M9", 20.589, 73.175],
    ["M9", 14.339, 63.175],
    ["M9", 14.339, 68.175],
    ["M9", 14.339, 73.175],
    ["M9", 70.589, 13.175],
    ["M9", 70.589, 18.175],
    ["M9", 70.589, 23.175],
    ["M9", 64.339, 13.175],
    ["M9", 64.339, 18.175],
    ["M9", 64.339, 23.175],
    ["M9", 70.589, 113.175],
    ["M9", 70.589, 118.175],
    ["M9", 70.589, 123.175],
    ["M9", 64.339, 113.175],
    ["M9", 64.339, 118.175],
    ["M9", 64.339, 123.175],
    ["M9", 120.589, 63.175],
    ["M9", 120.589, 68.175],
    ["M9", 120.589, 73.175],
    ["M9", 114.339, 63.175],
    ["M9", 114.339, 68.175],
    ["M9", 114.339, 73.175],
    ["M9", 170.589, 13.175],
    ["M9", 170.589, 18.175],
    ["M9", 170.589, 23.175],
    ["M9", 164.339, 13.175],
    ["M9", 164.339, 18.175],
    ["M9", 164.339, 23.175],
    ["M9", 170.589, 113.175],
    ["M9", 170.589, 118.175],
    ["M9", 170.589, 123.175],
    ["M9", 164.339, 113.175],
    ["M9", 164.339, 118.175],
    ["M9", 164.339, 123.175],
    ["M9", 220.589, 63.175],
    ["M9", 220.589, 68.175],
    ["M9", 220.589, 73.175],
    ["M9", 214.339, 63.175],
    ["M9", 214.339, 68.175],
    ["M9", 214.339, 73.175],
    ["M9", 270.589, 13.175],
    ["M9", 270.589, 18.175],
    ["M9", 270.589, 23.175],
    ["M9", 264.339, 13.175],
    ["M9", 264.339, 18.175],
    ["M9", 264.339, 23.175],
    ["M9", 270.589, 113.175],
    ["M9", 270.589, 118.175],
    ["M9", 270.589, 123.175],
    ["M9", 264.339, 113.175],
    ["M9", 264.339, 118.175],
    ["M9", 264.339, 123.175],
    ["M9", 320.589, 63.175],
    ["M9", 320.589, 68.175],
    ["M9", 320.589, 73.175],
    ["M9", 314.339, 63.175],
    ["M9", 314.339, 68.175],
    ["M9", 314.339, 73.175],
    ["M9", 370.589, 13.175],
    ["M9", 370.589, 18.175],
    ["M9", 370.589, 23.175],
    ["M9", 364.339, 13.175],
    ["M9", 364.339, 18.175],
    ["M9", 364.339, 23.175],
    ["M9", 370.589, 113.175],
    ["M9", 370.589, 118.175],
    ["M9", 370.589, 123.175],
    ["M9", 364.339, 113.175],
    ["M9", 364.339, 118.175],
    ["M9", 364.339, 123.175],
    ["M9", 420.589, 63.175],
    ["M9", 420.589, 68.175],
    ["M9", 420.589, 73.175],
    ["M9", 414.339, 63.175],
    ["M9", 414.339, 68.175],
    ["M9", 414.339, 73.175],
    ["M9", 470.589, 13.175],
    ["M9", 470.589, 18.175],
    ["M9", 470.589, 23.175],
    ["M9", 464.339, 13.175],
    ["M9", 464.339, 18.175],
    ["M9", 464.339, 23.175],
    ["M9", 470.589, 113.175],
    ["M9", 470.589, 118.175],
    ["M9", 470.589, 123.175],
    ["M9", 464.339, 113.175],
    ["M9", 464.339, 118.175],
    ["M9", 464.339, 123.175],
    ["M9", 520.589, 63.175],
    ["M9", 520.589, 68.175],
    ["M9", 520.589, 73.175],
    ["M9", 514.339, 63.175],
    ["M9", 514.339, 68.175],
    ["M9", 514.339, 73.175],
    ["M9", 570.589, 13.175],
    ["M9", 570.589, 18.175],
    ["M9", 570.589, 23.175],
    ["M9", 564.339, 13.175],
    ["M9", 564.339, 18.175],
    ["M9", 564.339, 23.175],
    ["M9", 570.589, 113.175],
    ["M9", 570.589, 118.175],
    ["M9", 570.589, 123.175],
    ["M9", 564.339, 113.175],
    ["M9", 564.339, 118.175],
    ["M9", 564.339, 123.175],
    ["M9", 620.589, 63.175],
    ["M9", 620.589, 68.175],
    ["M9", 620.589, 73.175],
    ["M9", 614.339, 63.175],
    ["M9", 614.339, 68.175],
    ["M9", 614.339, 73.175],
    ["M9", 670.589, 13.175],
    ["M9", 670.589, 18.175],
    ["M9", 670.589, 23.175],
    ["M9", 664.339, 13.175],
    ["M9", 664.339, 18.175],
    ["M9", 664.339, 23.175],
    ["M9", 670.589, 113.175],
    ["M9", 670.589, 118.175],
    ["M9", 670.589, 123.175],
    ["M9", 664.339, 113.175],
    ["M9", 664.339, 118.175],
    ["M9", 664.339, 123.175],
]
