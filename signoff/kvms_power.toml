# Bump feed points of the kvms grid, written by flow/kvms/bumps.tcl
[power]
sources.VDD = [
  ["M9", 19.160, 11.428],
  ["M9", 19.160, 15.428],
  ["M9", 19.160, 19.428],
  ["M9", 19.160, 23.428],
  ["M9", 69.160, 11.428],
  ["M9", 69.160, 15.428],
  ["M9", 69.160, 19.428],
  ["M9", 69.160, 23.428],
  ["M9", 119.160, 11.428],
  ["M9", 119.160, 15.428],
  ["M9", 119.160, 19.428],
  ["M9", 119.160, 23.428],
  ["M9", 169.160, 11.428],
  ["M9", 169.160, 15.428],
  ["M9", 169.160, 19.428],
  ["M9", 169.160, 23.428],
  ["M9", 219.160, 11.428],
  ["M9", 219.160, 15.428],
  ["M9", 219.160, 19.428],
  ["M9", 219.160, 23.428],
  ["M9", 269.160, 11.428],
  ["M9", 269.160, 15.428],
  ["M9", 269.160, 19.428],
  ["M9", 269.160, 23.428],
  ["M9", 319.160, 11.428],
  ["M9", 319.160, 15.428],
  ["M9", 319.160, 19.428],
  ["M9", 319.160, 23.428],
  ["M9", 369.160, 11.428],
  ["M9", 369.160, 15.428],
  ["M9", 369.160, 19.428],
  ["M9", 369.160, 23.428],
  ["M9", 419.160, 11.428],
  ["M9", 419.160, 15.428],
  ["M9", 419.160, 19.428],
  ["M9", 419.160, 23.428],
  ["M9", 469.160, 11.428],
  ["M9", 469.160, 15.428],
  ["M9", 469.160, 19.428],
  ["M9", 469.160, 23.428],
  ["M9", 519.160, 11.428],
  ["M9", 519.160, 15.428],
  ["M9", 519.160, 19.428],
  ["M9", 519.160, 23.428],
  ["M9", 569.160, 11.428],
  ["M9", 569.160, 15.428],
  ["M9", 569.160, 19.428],
  ["M9", 569.160, 23.428],
  ["M9", 19.160, 57.428],
  ["M9", 19.160, 61.428],
  ["M9", 19.160, 65.428],
  ["M9", 19.160, 69.428],
  ["M9", 19.160, 73.428],
  ["M9", 69.160, 57.428],
  ["M9", 69.160, 61.428],
  ["M9", 69.160, 65.428],
  ["M9", 69.160, 69.428],
  ["M9", 69.160, 73.428],
  ["M9", 119.160, 57.428],
  ["M9", 119.160, 61.428],
  ["M9", 119.160, 65.428],
  ["M9", 119.160, 69.428],
  ["M9", 119.160, 73.428],
  ["M9", 169.160, 57.428],
  ["M9", 169.160, 61.428],
  ["M9", 169.160, 65.428],
  ["M9", 169.160, 69.428],
  ["M9", 169.160, 73.428],
  ["M9", 219.160, 57.428],
  ["M9", 219.160, 61.428],
  ["M9", 219.160, 65.428],
  ["M9", 219.160, 69.428],
  ["M9", 219.160, 73.428],
  ["M9", 269.160, 57.428],
  ["M9", 269.160, 61.428],
  ["M9", 269.160, 65.428],
  ["M9", 269.160, 69.428],
  ["M9", 269.160, 73.428],
  ["M9", 319.160, 57.428],
  ["M9", 319.160, 61.428],
  ["M9", 319.160, 65.428],
  ["M9", 319.160, 69.428],
  ["M9", 319.160, 73.428],
  ["M9", 369.160, 57.428],
  ["M9", 369.160, 61.428],
  ["M9", 369.160, 65.428],
  ["M9", 369.160, 69.428],
  ["M9", 369.160, 73.428],
  ["M9", 419.160, 57.428],
  ["M9", 419.160, 61.428],
  ["M9", 419.160, 65.428],
  ["M9", 419.160, 69.428],
  ["M9", 419.160, 73.428],
  ["M9", 469.160, 57.428],
  ["M9", 469.160, 61.428],
  ["M9", 469.160, 65.428],
  ["M9", 469.160, 69.428],
  ["M9", 469.160, 73.428],
  ["M9", 519.160, 57.428],
  ["M9", 519.160, 61.428],
  ["M9", 519.160, 65.428],
  ["M9", 519.160, 69.428],
  ["M9", 519.160, 73.428],
  ["M9", 569.160, 57.428],
  ["M9", 569.160, 61.428],
  ["M9", 569.160, 65.428],
  ["M9", 569.160, 69.428],
  ["M9", 569.160, 73.428],
  ["M9", 19.160, 107.428],
  ["M9", 19.160, 111.428],
  ["M9", 19.160, 115.428],
  ["M9", 19.160, 119.428],
  ["M9", 19.160, 123.428],
  ["M9", 69.160, 107.428],
  ["M9", 69.160, 111.428],
  ["M9", 69.160, 115.428],
  ["M9", 69.160, 119.428],
  ["M9", 69.160, 123.428],
  ["M9", 119.160, 107.428],
  ["M9", 119.160, 111.428],
  ["M9", 119.160, 115.428],
  ["M9", 119.160, 119.428],
  ["M9", 119.160, 123.428],
  ["M9", 169.160, 107.428],
  ["M9", 169.160, 111.428],
  ["M9", 169.160, 115.428],
  ["M9", 169.160, 119.428],
  ["M9", 169.160, 123.428],
  ["M9", 219.160, 107.428],
  ["M9", 219.160, 111.428],
  ["M9", 219.160, 115.428],
  ["M9", 219.160, 119.428],
  ["M9", 219.160, 123.428],
  ["M9", 269.160, 107.428],
  ["M9", 269.160, 111.428],
  ["M9", 269.160, 115.428],
  ["M9", 269.160, 119.428],
  ["M9", 269.160, 123.428],
  ["M9", 319.160, 107.428],
  ["M9", 319.160, 111.428],
  ["M9", 319.160, 115.428],
  ["M9", 319.160, 119.428],
  ["M9", 319.160, 123.428],
  ["M9", 369.160, 107.428],
  ["M9", 369.160, 111.428],
  ["M9", 369.160, 115.428],
  ["M9", 369.160, 119.428],
  ["M9", 369.160, 123.428],
  ["M9", 419.160, 107.428],
  ["M9", 419.160, 111.428],
  ["M9", 419.160, 115.428],
  ["M9", 419.160, 119.428],
  ["M9", 419.160, 123.428],
  ["M9", 469.160, 107.428],
  ["M9", 469.160, 111.428],
  ["M9", 469.160, 115.428],
  ["M9", 469.160, 119.428],
  ["M9", 469.160, 123.428],
  ["M9", 519.160, 107.428],
  ["M9", 519.160, 111.428],
  ["M9", 519.160, 115.428],
  ["M9", 519.160, 119.428],
  ["M9", 519.160, 123.428],
  ["M9", 569.160, 107.428],
  ["M9", 569.160, 111.428],
  ["M9", 569.160, 115.428],
  ["M9", 569.160, 119.428],
  ["M9", 569.160, 123.428],
  ["M9", 19.160, 157.428],
  ["M9", 19.160, 161.428],
  ["M9", 19.160, 165.428],
  ["M9", 19.160, 169.428],
  ["M9", 19.160, 173.428],
  ["M9", 69.160, 157.428],
  ["M9", 69.160, 161.428],
  ["M9", 69.160, 165.428],
  ["M9", 69.160, 169.428],
  ["M9", 69.160, 173.428],
  ["M9", 119.160, 157.428],
  ["M9", 119.160, 161.428],
  ["M9", 119.160, 165.428],
  ["M9", 119.160, 169.428],
  ["M9", 119.160, 173.428],
  ["M9", 169.160, 157.428],
  ["M9", 169.160, 161.428],
  ["M9", 169.160, 165.428],
  ["M9", 169.160, 169.428],
  ["M9", 169.160, 173.428],
  ["M9", 219.160, 157.428],
  ["M9", 219.160, 161.428],
  ["M9", 219.160, 165.428],
  ["M9", 219.160, 169.428],
  ["M9", 219.160, 173.428],
  ["M9", 269.160, 157.428],
  ["M9", 269.160, 161.428],
  ["M9", 269.160, 165.428],
  ["M9", 269.160, 169.428],
  ["M9", 269.160, 173.428],
  ["M9", 319.160, 157.428],
  ["M9", 319.160, 161.428],
  ["M9", 319.160, 165.428],
  ["M9", 319.160, 169.428],
  ["M9", 319.160, 173.428],
  ["M9", 369.160, 157.428],
  ["M9", 369.160, 161.428],
  ["M9", 369.160, 165.428],
  ["M9", 369.160, 169.428],
  ["M9", 369.160, 173.428],
  ["M9", 419.160, 157.428],
  ["M9", 419.160, 161.428],
  ["M9", 419.160, 165.428],
  ["M9", 419.160, 169.428],
  ["M9", 419.160, 173.428],
  ["M9", 469.160, 157.428],
  ["M9", 469.160, 161.428],
  ["M9", 469.160, 165.428],
  ["M9", 469.160, 169.428],
  ["M9", 469.160, 173.428],
  ["M9", 519.160, 157.428],
  ["M9", 519.160, 161.428],
  ["M9", 519.160, 165.428],
  ["M9", 519.160, 169.428],
  ["M9", 519.160, 173.428],
  ["M9", 569.160, 157.428],
  ["M9", 569.160, 161.428],
  ["M9", 569.160, 165.428],
  ["M9", 569.160, 169.428],
  ["M9", 569.160, 173.428],
  ["M9", 19.160, 207.428],
  ["M9", 19.160, 211.428],
  ["M9", 19.160, 215.428],
  ["M9", 19.160, 219.428],
  ["M9", 19.160, 223.428],
  ["M9", 69.160, 207.428],
  ["M9", 69.160, 211.428],
  ["M9", 69.160, 215.428],
  ["M9", 69.160, 219.428],
  ["M9", 69.160, 223.428],
  ["M9", 119.160, 207.428],
  ["M9", 119.160, 211.428],
  ["M9", 119.160, 215.428],
  ["M9", 119.160, 219.428],
  ["M9", 119.160, 223.428],
  ["M9", 169.160, 207.428],
  ["M9", 169.160, 211.428],
  ["M9", 169.160, 215.428],
  ["M9", 169.160, 219.428],
  ["M9", 169.160, 223.428],
  ["M9", 219.160, 207.428],
  ["M9", 219.160, 211.428],
  ["M9", 219.160, 215.428],
  ["M9", 219.160, 219.428],
  ["M9", 219.160, 223.428],
  ["M9", 269.160, 207.428],
  ["M9", 269.160, 211.428],
  ["M9", 269.160, 215.428],
  ["M9", 269.160, 219.428],
  ["M9", 269.160, 223.428],
  ["M9", 319.160, 207.428],
  ["M9", 319.160, 211.428],
  ["M9", 319.160, 215.428],
  ["M9", 319.160, 219.428],
  ["M9", 319.160, 223.428],
  ["M9", 369.160, 207.428],
  ["M9", 369.160, 211.428],
  ["M9", 369.160, 215.428],
  ["M9", 369.160, 219.428],
  ["M9", 369.160, 223.428],
  ["M9", 419.160, 207.428],
  ["M9", 419.160, 211.428],
  ["M9", 419.160, 215.428],
  ["M9", 419.160, 219.428],
  ["M9", 419.160, 223.428],
  ["M9", 469.160, 207.428],
  ["M9", 469.160, 211.428],
  ["M9", 469.160, 215.428],
  ["M9", 469.160, 219.428],
  ["M9", 469.160, 223.428],
  ["M9", 519.160, 207.428],
  ["M9", 519.160, 211.428],
  ["M9", 519.160, 215.428],
  ["M9", 519.160, 219.428],
  ["M9", 519.160, 223.428],
  ["M9", 569.160, 207.428],
  ["M9", 569.160, 211.428],
  ["M9", 569.160, 215.428],
  ["M9", 569.160, 219.428],
  ["M9", 569.160, 223.428],
  ["M9", 19.160, 257.428],
  ["M9", 19.160, 261.428],
  ["M9", 19.160, 265.428],
  ["M9", 19.160, 269.428],
  ["M9", 19.160, 273.428],
  ["M9", 69.160, 257.428],
  ["M9", 69.160, 261.428],
  ["M9", 69.160, 265.428],
  ["M9", 69.160, 269.428],
  ["M9", 69.160, 273.428],
  ["M9", 119.160, 257.428],
  ["M9", 119.160, 261.428],
  ["M9", 119.160, 265.428],
  ["M9", 119.160, 269.428],
  ["M9", 119.160, 273.428],
  ["M9", 169.160, 257.428],
  ["M9", 169.160, 261.428],
  ["M9", 169.160, 265.428],
  ["M9", 169.160, 269.428],
  ["M9", 169.160, 273.428],
  ["M9", 219.160, 257.428],
  ["M9", 219.160, 261.428],
  ["M9", 219.160, 265.428],
  ["M9", 219.160, 269.428],
  ["M9", 219.160, 273.428],
  ["M9", 269.160, 257.428],
  ["M9", 269.160, 261.428],
  ["M9", 269.160, 265.428],
  ["M9", 269.160, 269.428],
  ["M9", 269.160, 273.428],
  ["M9", 319.160, 257.428],
  ["M9", 319.160, 261.428],
  ["M9", 319.160, 265.428],
  ["M9", 319.160, 269.428],
  ["M9", 319.160, 273.428],
  ["M9", 369.160, 257.428],
  ["M9", 369.160, 261.428],
  ["M9", 369.160, 265.428],
  ["M9", 369.160, 269.428],
  ["M9", 369.160, 273.428],
  ["M9", 419.160, 257.428],
  ["M9", 419.160, 261.428],
  ["M9", 419.160, 265.428],
  ["M9", 419.160, 269.428],
  ["M9", 419.160, 273.428],
  ["M9", 469.160, 257.428],
  ["M9", 469.160, 261.428],
  ["M9", 469.160, 265.428],
  ["M9", 469.160, 269.428],
  ["M9", 469.160, 273.428],
  ["M9", 519.160, 257.428],
  ["M9", 519.160, 261.428],
  ["M9", 519.160, 265.428],
  ["M9", 519.160, 269.428],
  ["M9", 519.160, 273.428],
  ["M9", 569.160, 257.428],
  ["M9", 569.160, 261.428],
  ["M9", 569.160, 265.428],
  ["M9", 569.160, 269.428],
  ["M9", 569.160, 273.428],
]
sources.VSS = [
  ["M9", 44.160, 32.428],
  ["M9", 44.160, 36.428],
  ["M9", 44.160, 40.428],
  ["M9", 44.160, 44.428],
  ["M9", 44.160, 48.428],
  ["M9", 94.160, 32.428],
  ["M9", 94.160, 36.428],
  ["M9", 94.160, 40.428],
  ["M9", 94.160, 44.428],
  ["M9", 94.160, 48.428],
  ["M9", 144.160, 32.428],
  ["M9", 144.160, 36.428],
  ["M9", 144.160, 40.428],
  ["M9", 144.160, 44.428],
  ["M9", 144.160, 48.428],
  ["M9", 194.160, 32.428],
  ["M9", 194.160, 36.428],
  ["M9", 194.160, 40.428],
  ["M9", 194.160, 44.428],
  ["M9", 194.160, 48.428],
  ["M9", 244.160, 32.428],
  ["M9", 244.160, 36.428],
  ["M9", 244.160, 40.428],
  ["M9", 244.160, 44.428],
  ["M9", 244.160, 48.428],
  ["M9", 294.160, 32.428],
  ["M9", 294.160, 36.428],
  ["M9", 294.160, 40.428],
  ["M9", 294.160, 44.428],
  ["M9", 294.160, 48.428],
  ["M9", 344.160, 32.428],
  ["M9", 344.160, 36.428],
  ["M9", 344.160, 40.428],
  ["M9", 344.160, 44.428],
  ["M9", 344.160, 48.428],
  ["M9", 394.160, 32.428],
  ["M9", 394.160, 36.428],
  ["M9", 394.160, 40.428],
  ["M9", 394.160, 44.428],
  ["M9", 394.160, 48.428],
  ["M9", 444.160, 32.428],
  ["M9", 444.160, 36.428],
  ["M9", 444.160, 40.428],
  ["M9", 444.160, 44.428],
  ["M9", 444.160, 48.428],
  ["M9", 494.160, 32.428],
  ["M9", 494.160, 36.428],
  ["M9", 494.160, 40.428],
  ["M9", 494.160, 44.428],
  ["M9", 494.160, 48.428],
  ["M9", 544.160, 32.428],
  ["M9", 544.160, 36.428],
  ["M9", 544.160, 40.428],
  ["M9", 544.160, 44.428],
  ["M9", 544.160, 48.428],
  ["M9", 594.160, 32.428],
  ["M9", 594.160, 36.428],
  ["M9", 594.160, 40.428],
  ["M9", 594.160, 44.428],
  ["M9", 594.160, 48.428],
  ["M9", 44.160, 82.428],
  ["M9", 44.160, 86.428],
  ["M9", 44.160, 90.428],
  ["M9", 44.160, 94.428],
  ["M9", 44.160, 98.428],
  ["M9", 94.160, 82.428],
  ["M9", 94.160, 86.428],
  ["M9", 94.160, 90.428],
  ["M9", 94.160, 94.428],
  ["M9", 94.160, 98.428],
  ["M9", 144.160, 82.428],
  ["M9", 144.160, 86.428],
  ["M9", 144.160, 90.428],
  ["M9", 144.160, 94.428],
  ["M9", 144.160, 98.428],
  ["M9", 194.160, 82.428],
  ["M9", 194.160, 86.428],
  ["M9", 194.160, 90.428],
  ["M9", 194.160, 94.428],
  ["M9", 194.160, 98.428],
  ["M9", 244.160, 82.428],
  ["M9", 244.160, 86.428],
  ["M9", 244.160, 90.428],
  ["M9", 244.160, 94.428],
  ["M9", 244.160, 98.428],
  ["M9", 294.160, 82.428],
  ["M9", 294.160, 86.428],
  ["M9", 294.160, 90.428],
  ["M9", 294.160, 94.428],
  ["M9", 294.160, 98.428],
  ["M9", 344.160, 82.428],
  ["M9", 344.160, 86.428],
  ["M9", 344.160, 90.428],
  ["M9", 344.160, 94.428],
  ["M9", 344.160, 98.428],
  ["M9", 394.160, 82.428],
  ["M9", 394.160, 86.428],
  ["M9", 394.160, 90.428],
  ["M9", 394.160, 94.428],
  ["M9", 394.160, 98.428],
  ["M9", 444.160, 82.428],
  ["M9", 444.160, 86.428],
  ["M9", 444.160, 90.428],
  ["M9", 444.160, 94.428],
  ["M9", 444.160, 98.428],
  ["M9", 494.160, 82.428],
  ["M9", 494.160, 86.428],
  ["M9", 494.160, 90.428],
  ["M9", 494.160, 94.428],
  ["M9", 494.160, 98.428],
  ["M9", 544.160, 82.428],
  ["M9", 544.160, 86.428],
  ["M9", 544.160, 90.428],
  ["M9", 544.160, 94.428],
  ["M9", 544.160, 98.428],
  ["M9", 594.160, 82.428],
  ["M9", 594.160, 86.428],
  ["M9", 594.160, 90.428],
  ["M9", 594.160, 94.428],
  ["M9", 594.160, 98.428],
  ["M9", 44.160, 132.428],
  ["M9", 44.160, 136.428],
  ["M9", 44.160, 140.428],
  ["M9", 44.160, 144.428],
  ["M9", 44.160, 148.428],
  ["M9", 94.160, 132.428],
  ["M9", 94.160, 136.428],
  ["M9", 94.160, 140.428],
  ["M9", 94.160, 144.428],
  ["M9", 94.160, 148.428],
  ["M9", 144.160, 132.428],
  ["M9", 144.160, 136.428],
  ["M9", 144.160, 140.428],
  ["M9", 144.160, 144.428],
  ["M9", 144.160, 148.428],
  ["M9", 194.160, 132.428],
  ["M9", 194.160, 136.428],
  ["M9", 194.160, 140.428],
  ["M9", 194.160, 144.428],
  ["M9", 194.160, 148.428],
  ["M9", 244.160, 132.428],
  ["M9", 244.160, 136.428],
  ["M9", 244.160, 140.428],
  ["M9", 244.160, 144.428],
  ["M9", 244.160, 148.428],
  ["M9", 294.160, 132.428],
  ["M9", 294.160, 136.428],
  ["M9", 294.160, 140.428],
  ["M9", 294.160, 144.428],
  ["M9", 294.160, 148.428],
  ["M9", 344.160, 132.428],
  ["M9", 344.160, 136.428],
  ["M9", 344.160, 140.428],
  ["M9", 344.160, 144.428],
  ["M9", 344.160, 148.428],
  ["M9", 394.160, 132.428],
  ["M9", 394.160, 136.428],
  ["M9", 394.160, 140.428],
  ["M9", 394.160, 144.428],
  ["M9", 394.160, 148.428],
  ["M9", 444.160, 132.428],
  ["M9", 444.160, 136.428],
  ["M9", 444.160, 140.428],
  ["M9", 444.160, 144.428],
  ["M9", 444.160, 148.428],
  ["M9", 494.160, 132.428],
  ["M9", 494.160, 136.428],
  ["M9", 494.160, 140.428],
  ["M9", 494.160, 144.428],
  ["M9", 494.160, 148.428],
  ["M9", 544.160, 132.428],
  ["M9", 544.160, 136.428],
  ["M9", 544.160, 140.428],
  ["M9", 544.160, 144.428],
  ["M9", 544.160, 148.428],
  ["M9", 594.160, 132.428],
  ["M9", 594.160, 136.428],
  ["M9", 594.160, 140.428],
  ["M9", 594.160, 144.428],
  ["M9", 594.160, 148.428],
  ["M9", 44.160, 182.428],
  ["M9", 44.160, 186.428],
  ["M9", 44.160, 190.428],
  ["M9", 44.160, 194.428],
  ["M9", 44.160, 198.428],
  ["M9", 94.160, 182.428],
  ["M9", 94.160, 186.428],
  ["M9", 94.160, 190.428],
  ["M9", 94.160, 194.428],
  ["M9", 94.160, 198.428],
  ["M9", 144.160, 182.428],
  ["M9", 144.160, 186.428],
  ["M9", 144.160, 190.428],
  ["M9", 144.160, 194.428],
  ["M9", 144.160, 198.428],
  ["M9", 194.160, 182.428],
  ["M9", 194.160, 186.428],
  ["M9", 194.160, 190.428],
  ["M9", 194.160, 194.428],
  ["M9", 194.160, 198.428],
  ["M9", 244.160, 182.428],
  ["M9", 244.160, 186.428],
  ["M9", 244.160, 190.428],
  ["M9", 244.160, 194.428],
  ["M9", 244.160, 198.428],
  ["M9", 294.160, 182.428],
  ["M9", 294.160, 186.428],
  ["M9", 294.160, 190.428],
  ["M9", 294.160, 194.428],
  ["M9", 294.160, 198.428],
  ["M9", 344.160, 182.428],
  ["M9", 344.160, 186.428],
  ["M9", 344.160, 190.428],
  ["M9", 344.160, 194.428],
  ["M9", 344.160, 198.428],
  ["M9", 394.160, 182.428],
  ["M9", 394.160, 186.428],
  ["M9", 394.160, 190.428],
  ["M9", 394.160, 194.428],
  ["M9", 394.160, 198.428],
  ["M9", 444.160, 182.428],
  ["M9", 444.160, 186.428],
  ["M9", 444.160, 190.428],
  ["M9", 444.160, 194.428],
  ["M9", 444.160, 198.428],
  ["M9", 494.160, 182.428],
  ["M9", 494.160, 186.428],
  ["M9", 494.160, 190.428],
  ["M9", 494.160, 194.428],
  ["M9", 494.160, 198.428],
  ["M9", 544.160, 182.428],
  ["M9", 544.160, 186.428],
  ["M9", 544.160, 190.428],
  ["M9", 544.160, 194.428],
  ["M9", 544.160, 198.428],
  ["M9", 594.160, 182.428],
  ["M9", 594.160, 186.428],
  ["M9", 594.160, 190.428],
  ["M9", 594.160, 194.428],
  ["M9", 594.160, 198.428],
  ["M9", 44.160, 232.428],
  ["M9", 44.160, 236.428],
  ["M9", 44.160, 240.428],
  ["M9", 44.160, 244.428],
  ["M9", 44.160, 248.428],
  ["M9", 94.160, 232.428],
  ["M9", 94.160, 236.428],
  ["M9", 94.160, 240.428],
  ["M9", 94.160, 244.428],
  ["M9", 94.160, 248.428],
  ["M9", 144.160, 232.428],
  ["M9", 144.160, 236.428],
  ["M9", 144.160, 240.428],
  ["M9", 144.160, 244.428],
  ["M9", 144.160, 248.428],
  ["M9", 194.160, 232.428],
  ["M9", 194.160, 236.428],
  ["M9", 194.160, 240.428],
  ["M9", 194.160, 244.428],
  ["M9", 194.160, 248.428],
  ["M9", 244.160, 232.428],
  ["M9", 244.160, 236.428],
  ["M9", 244.160, 240.428],
  ["M9", 244.160, 244.428],
  ["M9", 244.160, 248.428],
  ["M9", 294.160, 232.428],
  ["M9", 294.160, 236.428],
  ["M9", 294.160, 240.428],
  ["M9", 294.160, 244.428],
  ["M9", 294.160, 248.428],
  ["M9", 344.160, 232.428],
  ["M9", 344.160, 236.428],
  ["M9", 344.160, 240.428],
  ["M9", 344.160, 244.428],
  ["M9", 344.160, 248.428],
  ["M9", 394.160, 232.428],
  ["M9", 394.160, 236.428],
  ["M9", 394.160, 240.428],
  ["M9", 394.160, 244.428],
  ["M9", 394.160, 248.428],
  ["M9", 444.160, 232.428],
  ["M9", 444.160, 236.428],
  ["M9", 444.160, 240.428],
  ["M9", 444.160, 244.428],
  ["M9", 444.160, 248.428],
  ["M9", 494.160, 232.428],
  ["M9", 494.160, 236.428],
  ["M9", 494.160, 240.428],
  ["M9", 494.160, 244.428],
  ["M9", 494.160, 248.428],
  ["M9", 544.160, 232.428],
  ["M9", 544.160, 236.428],
  ["M9", 544.160, 240.428],
  ["M9", 544.160, 244.428],
  ["M9", 544.160, 248.428],
  ["M9", 594.160, 232.428],
  ["M9", 594.160, 236.428],
  ["M9", 594.160, 240.428],
  ["M9", 594.160, 244.428],
  ["M9", 594.160, 248.428],
  ["M9", 44.160, 282.428],
  ["M9", 44.160, 286.428],
  ["M9", 44.160, 290.428],
  ["M9", 44.160, 294.428],
  ["M9", 94.160, 282.428],
  ["M9", 94.160, 286.428],
  ["M9", 94.160, 290.428],
  ["M9", 94.160, 294.428],
  ["M9", 144.160, 282.428],
  ["M9", 144.160, 286.428],
  ["M9", 144.160, 290.428],
  ["M9", 144.160, 294.428],
  ["M9", 194.160, 282.428],
  ["M9", 194.160, 286.428],
  ["M9", 194.160, 290.428],
  ["M9", 194.160, 294.428],
  ["M9", 244.160, 282.428],
  ["M9", 244.160, 286.428],
  ["M9", 244.160, 290.428],
  ["M9", 244.160, 294.428],
  ["M9", 294.160, 282.428],
  ["M9", 294.160, 286.428],
  ["M9", 294.160, 290.428],
  ["M9", 294.160, 294.428],
  ["M9", 344.160, 282.428],
  ["M9", 344.160, 286.428],
  ["M9", 344.160, 290.428],
  ["M9", 344.160, 294.428],
  ["M9", 394.160, 282.428],
  ["M9", 394.160, 286.428],
  ["M9", 394.160, 290.428],
  ["M9", 394.160, 294.428],
  ["M9", 444.160, 282.428],
  ["M9", 444.160, 286.428],
  ["M9", 444.160, 290.428],
  ["M9", 444.160, 294.428],
  ["M9", 494.160, 282.428],
  ["M9", 494.160, 286.428],
  ["M9", 494.160, 290.428],
  ["M9", 494.160, 294.428],
  ["M9", 544.160, 282.428],
  ["M9", 544.160, 286.428],
  ["M9", 544.160, 290.428],
  ["M9", 544.160, 294.428],
  ["M9", 594.160, 282.428],
  ["M9", 594.160, 286.428],
  ["M9", 594.160, 290.428],
  ["M9", 594.160, 294.428],
]
