# Written by flow/handoff_bumps.tcl from the bump map and the M9 straps of the database.
# Remake it with 'make bump-sources' whenever the outline or the grid changes.

[power.sources]
VDD = [
  ["M9", 70.360, 24.160],
  ["M9", 74.360, 24.160],
  ["M9", 78.360, 24.160],
  ["M9", 82.360, 24.160],
  ["M9", 120.360, 24.160],
  ["M9", 124.360, 24.160],
  ["M9", 128.360, 24.160],
  ["M9", 132.360, 24.160],
  ["M9", 170.360, 24.160],
  ["M9", 174.360, 24.160],
  ["M9", 178.360, 24.160],
  ["M9", 182.360, 24.160],
  ["M9", 220.360, 24.160],
  ["M9", 224.360, 24.160],
  ["M9", 228.360, 24.160],
  ["M9", 232.360, 24.160],
  ["M9", 270.360, 24.160],
  ["M9", 274.360, 24.160],
  ["M9", 278.360, 24.160],
  ["M9", 282.360, 24.160],
  ["M9", 320.360, 24.160],
  ["M9", 324.360, 24.160],
  ["M9", 328.360, 24.160],
  ["M9", 332.360, 24.160],
  ["M9", 370.360, 24.160],
  ["M9", 374.360, 24.160],
  ["M9", 378.360, 24.160],
  ["M9", 382.360, 24.160],
  ["M9", 420.360, 24.160],
  ["M9", 424.360, 24.160],
  ["M9", 428.360, 24.160],
  ["M9", 432.360, 24.160],
  ["M9", 470.360, 24.160],
  ["M9", 474.360, 24.160],
  ["M9", 478.360, 24.160],
  ["M9", 482.360, 24.160],
  ["M9", 70.360, 34.160],
  ["M9", 74.360, 34.160],
  ["M9", 78.360, 34.160],
  ["M9", 82.360, 34.160],
  ["M9", 120.360, 34.160],
  ["M9", 124.360, 34.160],
  ["M9", 128.360, 34.160],
  ["M9", 132.360, 34.160],
  ["M9", 170.360, 34.160],
  ["M9", 174.360, 34.160],
  ["M9", 178.360, 34.160],
  ["M9", 182.360, 34.160],
  ["M9", 220.360, 34.160],
  ["M9", 224.360, 34.160],
  ["M9", 228.360, 34.160],
  ["M9", 232.360, 34.160],
  ["M9", 270.360, 34.160],
  ["M9", 274.360, 34.160],
  ["M9", 278.360, 34.160],
  ["M9", 282.360, 34.160],
  ["M9", 320.360, 34.160],
  ["M9", 324.360, 34.160],
  ["M9", 328.360, 34.160],
  ["M9", 332.360, 34.160],
  ["M9", 370.360, 34.160],
  ["M9", 374.360, 34.160],
  ["M9", 378.360, 34.160],
  ["M9", 382.360, 34.160],
  ["M9", 420.360, 34.160],
  ["M9", 424.360, 34.160],
  ["M9", 428.360, 34.160],
  ["M9", 432.360, 34.160],
  ["M9", 470.360, 34.160],
  ["M9", 474.360, 34.160],
  ["M9", 478.360, 34.160],
  ["M9", 482.360, 34.160],
  ["M9", 20.360, 74.160],
  ["M9", 24.360, 74.160],
  ["M9", 28.360, 74.160],
  ["M9", 32.360, 74.160],
  ["M9", 70.360, 74.160],
  ["M9", 74.360, 74.160],
  ["M9", 78.360, 74.160],
  ["M9", 82.360, 74.160],
  ["M9", 120.360, 74.160],
  ["M9", 124.360, 74.160],
  ["M9", 128.360, 74.160],
  ["M9", 132.360, 74.160],
  ["M9", 170.360, 74.160],
  ["M9", 174.360, 74.160],
  ["M9", 178.360, 74.160],
  ["M9", 182.360, 74.160],
  ["M9", 220.360, 74.160],
  ["M9", 224.360, 74.160],
  ["M9", 228.360, 74.160],
  ["M9", 232.360, 74.160],
  ["M9", 270.360, 74.160],
  ["M9", 274.360, 74.160],
  ["M9", 278.360, 74.160],
  ["M9", 282.360, 74.160],
  ["M9", 320.360, 74.160],
  ["M9", 324.360, 74.160],
  ["M9", 328.360, 74.160],
  ["M9", 332.360, 74.160],
  ["M9", 370.360, 74.160],
  ["M9", 374.360, 74.160],
  ["M9", 378.360, 74.160],
  ["M9", 382.360, 74.160],
  ["M9", 420.360, 74.160],
  ["M9", 424.360, 74.160],
  ["M9", 428.360, 74.160],
  ["M9", 432.360, 74.160],
  ["M9", 470.360, 74.160],
  ["M9", 474.360, 74.160],
  ["M9", 478.360, 74.160],
  ["M9", 482.360, 74.160],
  ["M9", 20.360, 84.160],
  ["M9", 24.360, 84.160],
  ["M9", 28.360, 84.160],
  ["M9", 32.360, 84.160],
  ["M9", 70.360, 84.160],
  ["M9", 74.360, 84.160],
  ["M9", 78.360, 84.160],
  ["M9", 82.360, 84.160],
  ["M9", 120.360, 84.160],
  ["M9", 124.360, 84.160],
  ["M9", 128.360, 84.160],
  ["M9", 132.360, 84.160],
  ["M9", 170.360, 84.160],
  ["M9", 174.360, 84.160],
  ["M9", 178.360, 84.160],
  ["M9", 182.360, 84.160],
  ["M9", 220.360, 84.160],
  ["M9", 224.360, 84.160],
  ["M9", 228.360, 84.160],
  ["M9", 232.360, 84.160],
  ["M9", 270.360, 84.160],
  ["M9", 274.360, 84.160],
  ["M9", 278.360, 84.160],
  ["M9", 282.360, 84.160],
  ["M9", 320.360, 84.160],
  ["M9", 324.360, 84.160],
  ["M9", 328.360, 84.160],
  ["M9", 332.360, 84.160],
  ["M9", 370.360, 84.160],
  ["M9", 374.360, 84.160],
  ["M9", 378.360, 84.160],
  ["M9", 382.360, 84.160],
  ["M9", 420.360, 84.160],
  ["M9", 424.360, 84.160],
  ["M9", 428.360, 84.160],
  ["M9", 432.360, 84.160],
  ["M9", 470.360, 84.160],
  ["M9", 474.360, 84.160],
  ["M9", 478.360, 84.160],
  ["M9", 482.360, 84.160],
  ["M9", 20.360, 124.160],
  ["M9", 24.360, 124.160],
  ["M9", 28.360, 124.160],
  ["M9", 32.360, 124.160],
  ["M9", 70.360, 124.160],
  ["M9", 74.360, 124.160],
  ["M9", 78.360, 124.160],
  ["M9", 82.360, 124.160],
  ["M9", 120.360, 124.160],
  ["M9", 124.360, 124.160],
  ["M9", 128.360, 124.160],
  ["M9", 132.360, 124.160],
  ["M9", 170.360, 124.160],
  ["M9", 174.360, 124.160],
  ["M9", 178.360, 124.160],
  ["M9", 182.360, 124.160],
  ["M9", 220.360, 124.160],
  ["M9", 224.360, 124.160],
  ["M9", 228.360, 124.160],
  ["M9", 232.360, 124.160],
  ["M9", 270.360, 124.160],
  ["M9", 274.360, 124.160],
  ["M9", 278.360, 124.160],
  ["M9", 282.360, 124.160],
  ["M9", 320.360, 124.160],
  ["M9", 324.360, 124.160],
  ["M9", 328.360, 124.160],
  ["M9", 332.360, 124.160],
  ["M9", 370.360, 124.160],
  ["M9", 374.360, 124.160],
  ["M9", 378.360, 124.160],
  ["M9", 382.360, 124.160],
  ["M9", 420.360, 124.160],
  ["M9", 424.360, 124.160],
  ["M9", 428.360, 124.160],
  ["M9", 432.360, 124.160],
  ["M9", 470.360, 124.160],
  ["M9", 474.360, 124.160],
  ["M9", 478.360, 124.160],
  ["M9", 482.360, 124.160],
  ["M9", 20.360, 134.160],
  ["M9", 24.360, 134.160],
  ["M9", 28.360, 134.160],
  ["M9", 32.360, 134.160],
  ["M9", 70.360, 134.160],
  ["M9", 74.360, 134.160],
  ["M9", 78.360, 134.160],
  ["M9", 82.360, 134.160],
  ["M9", 120.360, 134.160],
  ["M9", 124.360, 134.160],
  ["M9", 128.360, 134.160],
  ["M9", 132.360, 134.160],
  ["M9", 170.360, 134.160],
  ["M9", 174.360, 134.160],
  ["M9", 178.360, 134.160],
  ["M9", 182.360, 134.160],
  ["M9", 220.360, 134.160],
  ["M9", 224.360, 134.160],
  ["M9", 228.360, 134.160],
  ["M9", 232.360, 134.160],
  ["M9", 270.360, 134.160],
  ["M9", 274.360, 134.160],
  ["M9", 278.360, 134.160],
  ["M9", 282.360, 134.160],
  ["M9", 320.360, 134.160],
  ["M9", 324.360, 134.160],
  ["M9", 328.360, 134.160],
  ["M9", 332.360, 134.160],
  ["M9", 370.360, 134.160],
  ["M9", 374.360, 134.160],
  ["M9", 378.360, 134.160],
  ["M9", 382.360, 134.160],
  ["M9", 420.360, 134.160],
  ["M9", 424.360, 134.160],
  ["M9", 428.360, 134.160],
  ["M9", 432.360, 134.160],
  ["M9", 470.360, 134.160],
  ["M9", 474.360, 134.160],
  ["M9", 478.360, 134.160],
  ["M9", 482.360, 134.160],
  ["M9", 20.360, 174.160],
  ["M9", 24.360, 174.160],
  ["M9", 28.360, 174.160],
  ["M9", 32.360, 174.160],
  ["M9", 70.360, 174.160],
  ["M9", 74.360, 174.160],
  ["M9", 78.360, 174.160],
  ["M9", 82.360, 174.160],
  ["M9", 120.360, 174.160],
  ["M9", 124.360, 174.160],
  ["M9", 128.360, 174.160],
  ["M9", 132.360, 174.160],
  ["M9", 170.360, 174.160],
  ["M9", 174.360, 174.160],
  ["M9", 178.360, 174.160],
  ["M9", 182.360, 174.160],
  ["M9", 220.360, 174.160],
  ["M9", 224.360, 174.160],
  ["M9", 228.360, 174.160],
  ["M9", 232.360, 174.160],
  ["M9", 270.360, 174.160],
  ["M9", 274.360, 174.160],
  ["M9", 278.360, 174.160],
  ["M9", 282.360, 174.160],
  ["M9", 320.360, 174.160],
  ["M9", 324.360, 174.160],
  ["M9", 328.360, 174.160],
  ["M9", 332.360, 174.160],
  ["M9", 370.360, 174.160],
  ["M9", 374.360, 174.160],
  ["M9", 378.360, 174.160],
  ["M9", 382.360, 174.160],
  ["M9", 420.360, 174.160],
  ["M9", 424.360, 174.160],
  ["M9", 428.360, 174.160],
  ["M9", 432.360, 174.160],
  ["M9", 470.360, 174.160],
  ["M9", 474.360, 174.160],
  ["M9", 478.360, 174.160],
  ["M9", 482.360, 174.160],
  ["M9", 20.360, 184.160],
  ["M9", 24.360, 184.160],
  ["M9", 28.360, 184.160],
  ["M9", 32.360, 184.160],
  ["M9", 70.360, 184.160],
  ["M9", 74.360, 184.160],
  ["M9", 78.360, 184.160],
  ["M9", 82.360, 184.160],
  ["M9", 120.360, 184.160],
  ["M9", 124.360, 184.160],
  ["M9", 128.360, 184.160],
  ["M9", 132.360, 184.160],
  ["M9", 170.360, 184.160],
  ["M9", 174.360, 184.160],
  ["M9", 178.360, 184.160],
  ["M9", 182.360, 184.160],
  ["M9", 220.360, 184.160],
  ["M9", 224.360, 184.160],
  ["M9", 228.360, 184.160],
  ["M9", 232.360, 184.160],
  ["M9", 270.360, 184.160],
  ["M9", 274.360, 184.160],
  ["M9", 278.360, 184.160],
  ["M9", 282.360, 184.160],
  ["M9", 320.360, 184.160],
  ["M9", 324.360, 184.160],
  ["M9", 328.360, 184.160],
  ["M9", 332.360, 184.160],
  ["M9", 370.360, 184.160],
  ["M9", 374.360, 184.160],
  ["M9", 378.360, 184.160],
  ["M9", 382.360, 184.160],
  ["M9", 420.360, 184.160],
  ["M9", 424.360, 184.160],
  ["M9", 428.360, 184.160],
  ["M9", 432.360, 184.160],
  ["M9", 470.360, 184.160],
  ["M9", 474.360, 184.160],
  ["M9", 478.360, 184.160],
  ["M9", 482.360, 184.160],
  ["M9", 20.360, 224.160],
  ["M9", 24.360, 224.160],
  ["M9", 28.360, 224.160],
  ["M9", 32.360, 224.160],
  ["M9", 70.360, 224.160],
  ["M9", 74.360, 224.160],
  ["M9", 78.360, 224.160],
  ["M9", 82.360, 224.160],
  ["M9", 120.360, 224.160],
  ["M9", 124.360, 224.160],
  ["M9", 128.360, 224.160],
  ["M9", 132.360, 224.160],
  ["M9", 170.360, 224.160],
  ["M9", 174.360, 224.160],
  ["M9", 178.360, 224.160],
  ["M9", 182.360, 224.160],
  ["M9", 220.360, 224.160],
  ["M9", 224.360, 224.160],
  ["M9", 228.360, 224.160],
  ["M9", 232.360, 224.160],
  ["M9", 270.360, 224.160],
  ["M9", 274.360, 224.160],
  ["M9", 278.360, 224.160],
  ["M9", 282.360, 224.160],
  ["M9", 320.360, 224.160],
  ["M9", 324.360, 224.160],
  ["M9", 328.360, 224.160],
  ["M9", 332.360, 224.160],
  ["M9", 370.360, 224.160],
  ["M9", 374.360, 224.160],
  ["M9", 378.360, 224.160],
  ["M9", 382.360, 224.160],
  ["M9", 420.360, 224.160],
  ["M9", 424.360, 224.160],
  ["M9", 428.360, 224.160],
  ["M9", 432.360, 224.160],
  ["M9", 470.360, 224.160],
  ["M9", 474.360, 224.160],
  ["M9", 478.360, 224.160],
  ["M9", 482.360, 224.160],
  ["M9", 20.360, 234.160],
  ["M9", 24.360, 234.160],
  ["M9", 28.360, 234.160],
  ["M9", 32.360, 234.160],
  ["M9", 70.360, 234.160],
  ["M9", 74.360, 234.160],
  ["M9", 78.360, 234.160],
  ["M9", 82.360, 234.160],
  ["M9", 120.360, 234.160],
  ["M9", 124.360, 234.160],
  ["M9", 128.360, 234.160],
  ["M9", 132.360, 234.160],
  ["M9", 170.360, 234.160],
  ["M9", 174.360, 234.160],
  ["M9", 178.360, 234.160],
  ["M9", 182.360, 234.160],
  ["M9", 220.360, 234.160],
  ["M9", 224.360, 234.160],
  ["M9", 228.360, 234.160],
  ["M9", 232.360, 234.160],
  ["M9", 270.360, 234.160],
  ["M9", 274.360, 234.160],
  ["M9", 278.360, 234.160],
  ["M9", 282.360, 234.160],
  ["M9", 320.360, 234.160],
  ["M9", 324.360, 234.160],
  ["M9", 328.360, 234.160],
  ["M9", 332.360, 234.160],
  ["M9", 370.360, 234.160],
  ["M9", 374.360, 234.160],
  ["M9", 378.360, 234.160],
  ["M9", 382.360, 234.160],
  ["M9", 420.360, 234.160],
  ["M9", 424.360, 234.160],
  ["M9", 428.360, 234.160],
  ["M9", 432.360, 234.160],
  ["M9", 470.360, 234.160],
  ["M9", 474.360, 234.160],
  ["M9", 478.360, 234.160],
  ["M9", 482.360, 234.160],
]
VSS = [
  ["M9", 45.360, 49.160],
  ["M9", 49.360, 49.160],
  ["M9", 53.360, 49.160],
  ["M9", 57.360, 49.160],
  ["M9", 95.360, 49.160],
  ["M9", 99.360, 49.160],
  ["M9", 103.360, 49.160],
  ["M9", 107.360, 49.160],
  ["M9", 145.360, 49.160],
  ["M9", 149.360, 49.160],
  ["M9", 153.360, 49.160],
  ["M9", 157.360, 49.160],
  ["M9", 195.360, 49.160],
  ["M9", 199.360, 49.160],
  ["M9", 203.360, 49.160],
  ["M9", 207.360, 49.160],
  ["M9", 245.360, 49.160],
  ["M9", 249.360, 49.160],
  ["M9", 253.360, 49.160],
  ["M9", 257.360, 49.160],
  ["M9", 295.360, 49.160],
  ["M9", 299.360, 49.160],
  ["M9", 303.360, 49.160],
  ["M9", 307.360, 49.160],
  ["M9", 345.360, 49.160],
  ["M9", 349.360, 49.160],
  ["M9", 353.360, 49.160],
  ["M9", 357.360, 49.160],
  ["M9", 395.360, 49.160],
  ["M9", 399.360, 49.160],
  ["M9", 403.360, 49.160],
  ["M9", 407.360, 49.160],
  ["M9", 445.360, 49.160],
  ["M9", 449.360, 49.160],
  ["M9", 453.360, 49.160],
  ["M9", 457.360, 49.160],
  ["M9", 45.360, 59.160],
  ["M9", 49.360, 59.160],
  ["M9", 53.360, 59.160],
  ["M9", 57.360, 59.160],
  ["M9", 95.360, 59.160],
  ["M9", 99.360, 59.160],
  ["M9", 103.360, 59.160],
  ["M9", 107.360, 59.160],
  ["M9", 145.360, 59.160],
  ["M9", 149.360, 59.160],
  ["M9", 153.360, 59.160],
  ["M9", 157.360, 59.160],
  ["M9", 195.360, 59.160],
  ["M9", 199.360, 59.160],
  ["M9", 203.360, 59.160],
  ["M9", 207.360, 59.160],
  ["M9", 245.360, 59.160],
  ["M9", 249.360, 59.160],
  ["M9", 253.360, 59.160],
  ["M9", 257.360, 59.160],
  ["M9", 295.360, 59.160],
  ["M9", 299.360, 59.160],
  ["M9", 303.360, 59.160],
  ["M9", 307.360, 59.160],
  ["M9", 345.360, 59.160],
  ["M9", 349.360, 59.160],
  ["M9", 353.360, 59.160],
  ["M9", 357.360, 59.160],
  ["M9", 395.360, 59.160],
  ["M9", 399.360, 59.160],
  ["M9", 403.360, 59.160],
  ["M9", 407.360, 59.160],
  ["M9", 445.360, 59.160],
  ["M9", 449.360, 59.160],
  ["M9", 453.360, 59.160],
  ["M9", 457.360, 59.160],
  ["M9", 45.360, 99.160],
  ["M9", 49.360, 99.160],
  ["M9", 53.360, 99.160],
  ["M9", 57.360, 99.160],
  ["M9", 95.360, 99.160],
  ["M9", 99.360, 99.160],
  ["M9", 103.360, 99.160],
  ["M9", 107.360, 99.160],
  ["M9", 145.360, 99.160],
  ["M9", 149.360, 99.160],
  ["M9", 153.360, 99.160],
  ["M9", 157.360, 99.160],
  ["M9", 195.360, 99.160],
  ["M9", 199.360, 99.160],
  ["M9", 203.360, 99.160],
  ["M9", 207.360, 99.160],
  ["M9", 245.360, 99.160],
  ["M9", 249.360, 99.160],
  ["M9", 253.360, 99.160],
  ["M9", 257.360, 99.160],
  ["M9", 295.360, 99.160],
  ["M9", 299.360, 99.160],
  ["M9", 303.360, 99.160],
  ["M9", 307.360, 99.160],
  ["M9", 345.360, 99.160],
  ["M9", 349.360, 99.160],
  ["M9", 353.360, 99.160],
  ["M9", 357.360, 99.160],
  ["M9", 395.360, 99.160],
  ["M9", 399.360, 99.160],
  ["M9", 403.360, 99.160],
  ["M9", 407.360, 99.160],
  ["M9", 445.360, 99.160],
  ["M9", 449.360, 99.160],
  ["M9", 453.360, 99.160],
  ["M9", 457.360, 99.160],
  ["M9", 45.360, 109.160],
  ["M9", 49.360, 109.160],
  ["M9", 53.360, 109.160],
  ["M9", 57.360, 109.160],
  ["M9", 95.360, 109.160],
  ["M9", 99.360, 109.160],
  ["M9", 103.360, 109.160],
  ["M9", 107.360, 109.160],
  ["M9", 145.360, 109.160],
  ["M9", 149.360, 109.160],
  ["M9", 153.360, 109.160],
  ["M9", 157.360, 109.160],
  ["M9", 195.360, 109.160],
  ["M9", 199.360, 109.160],
  ["M9", 203.360, 109.160],
  ["M9", 207.360, 109.160],
  ["M9", 245.360, 109.160],
  ["M9", 249.360, 109.160],
  ["M9", 253.360, 109.160],
  ["M9", 257.360, 109.160],
  ["M9", 295.360, 109.160],
  ["M9", 299.360, 109.160],
  ["M9", 303.360, 109.160],
  ["M9", 307.360, 109.160],
  ["M9", 345.360, 109.160],
  ["M9", 349.360, 109.160],
  ["M9", 353.360, 109.160],
  ["M9", 357.360, 109.160],
  ["M9", 395.360, 109.160],
  ["M9", 399.360, 109.160],
  ["M9", 403.360, 109.160],
  ["M9", 407.360, 109.160],
  ["M9", 445.360, 109.160],
  ["M9", 449.360, 109.160],
  ["M9", 453.360, 109.160],
  ["M9", 457.360, 109.160],
  ["M9", 45.360, 149.160],
  ["M9", 49.360, 149.160],
  ["M9", 53.360, 149.160],
  ["M9", 57.360, 149.160],
  ["M9", 95.360, 149.160],
  ["M9", 99.360, 149.160],
  ["M9", 103.360, 149.160],
  ["M9", 107.360, 149.160],
  ["M9", 145.360, 149.160],
  ["M9", 149.360, 149.160],
  ["M9", 153.360, 149.160],
  ["M9", 157.360, 149.160],
  ["M9", 195.360, 149.160],
  ["M9", 199.360, 149.160],
  ["M9", 203.360, 149.160],
  ["M9", 207.360, 149.160],
  ["M9", 245.360, 149.160],
  ["M9", 249.360, 149.160],
  ["M9", 253.360, 149.160],
  ["M9", 257.360, 149.160],
  ["M9", 295.360, 149.160],
  ["M9", 299.360, 149.160],
  ["M9", 303.360, 149.160],
  ["M9", 307.360, 149.160],
  ["M9", 345.360, 149.160],
  ["M9", 349.360, 149.160],
  ["M9", 353.360, 149.160],
  ["M9", 357.360, 149.160],
  ["M9", 395.360, 149.160],
  ["M9", 399.360, 149.160],
  ["M9", 403.360, 149.160],
  ["M9", 407.360, 149.160],
  ["M9", 445.360, 149.160],
  ["M9", 449.360, 149.160],
  ["M9", 453.360, 149.160],
  ["M9", 457.360, 149.160],
  ["M9", 45.360, 159.160],
  ["M9", 49.360, 159.160],
  ["M9", 53.360, 159.160],
  ["M9", 57.360, 159.160],
  ["M9", 95.360, 159.160],
  ["M9", 99.360, 159.160],
  ["M9", 103.360, 159.160],
  ["M9", 107.360, 159.160],
  ["M9", 145.360, 159.160],
  ["M9", 149.360, 159.160],
  ["M9", 153.360, 159.160],
  ["M9", 157.360, 159.160],
  ["M9", 195.360, 159.160],
  ["M9", 199.360, 159.160],
  ["M9", 203.360, 159.160],
  ["M9", 207.360, 159.160],
  ["M9", 245.360, 159.160],
  ["M9", 249.360, 159.160],
  ["M9", 253.360, 159.160],
  ["M9", 257.360, 159.160],
  ["M9", 295.360, 159.160],
  ["M9", 299.360, 159.160],
  ["M9", 303.360, 159.160],
  ["M9", 307.360, 159.160],
  ["M9", 345.360, 159.160],
  ["M9", 349.360, 159.160],
  ["M9", 353.360, 159.160],
  ["M9", 357.360, 159.160],
  ["M9", 395.360, 159.160],
  ["M9", 399.360, 159.160],
  ["M9", 403.360, 159.160],
  ["M9", 407.360, 159.160],
  ["M9", 445.360, 159.160],
  ["M9", 449.360, 159.160],
  ["M9", 453.360, 159.160],
  ["M9", 457.360, 159.160],
  ["M9", 45.360, 199.160],
  ["M9", 49.360, 199.160],
  ["M9", 53.360, 199.160],
  ["M9", 57.360, 199.160],
  ["M9", 95.360, 199.160],
  ["M9", 99.360, 199.160],
  ["M9", 103.360, 199.160],
  ["M9", 107.360, 199.160],
  ["M9", 145.360, 199.160],
  ["M9", 149.360, 199.160],
  ["M9", 153.360, 199.160],
  ["M9", 157.360, 199.160],
  ["M9", 195.360, 199.160],
  ["M9", 199.360, 199.160],
  ["M9", 203.360, 199.160],
  ["M9", 207.360, 199.160],
  ["M9", 245.360, 199.160],
  ["M9", 249.360, 199.160],
  ["M9", 253.360, 199.160],
  ["M9", 257.360, 199.160],
  ["M9", 295.360, 199.160],
  ["M9", 299.360, 199.160],
  ["M9", 303.360, 199.160],
  ["M9", 307.360, 199.160],
  ["M9", 345.360, 199.160],
  ["M9", 349.360, 199.160],
  ["M9", 353.360, 199.160],
  ["M9", 357.360, 199.160],
  ["M9", 395.360, 199.160],
  ["M9", 399.360, 199.160],
  ["M9", 403.360, 199.160],
  ["M9", 407.360, 199.160],
  ["M9", 445.360, 199.160],
  ["M9", 449.360, 199.160],
  ["M9", 453.360, 199.160],
  ["M9", 457.360, 199.160],
  ["M9", 45.360, 209.160],
  ["M9", 49.360, 209.160],
  ["M9", 53.360, 209.160],
  ["M9", 57.360, 209.160],
  ["M9", 95.360, 209.160],
  ["M9", 99.360, 209.160],
  ["M9", 103.360, 209.160],
  ["M9", 107.360, 209.160],
  ["M9", 145.360, 209.160],
  ["M9", 149.360, 209.160],
  ["M9", 153.360, 209.160],
  ["M9", 157.360, 209.160],
  ["M9", 195.360, 209.160],
  ["M9", 199.360, 209.160],
  ["M9", 203.360, 209.160],
  ["M9", 207.360, 209.160],
  ["M9", 245.360, 209.160],
  ["M9", 249.360, 209.160],
  ["M9", 253.360, 209.160],
  ["M9", 257.360, 209.160],
  ["M9", 295.360, 209.160],
  ["M9", 299.360, 209.160],
  ["M9", 303.360, 209.160],
  ["M9", 307.360, 209.160],
  ["M9", 345.360, 209.160],
  ["M9", 349.360, 209.160],
  ["M9", 353.360, 209.160],
  ["M9", 357.360, 209.160],
  ["M9", 395.360, 209.160],
  ["M9", 399.360, 209.160],
  ["M9", 403.360, 209.160],
  ["M9", 407.360, 209.160],
  ["M9", 445.360, 209.160],
  ["M9", 449.360, 209.160],
  ["M9", 453.360, 209.160],
  ["M9", 457.360, 209.160],
]
VDDPLL = [
  ["M9", 4.360, 13.980],
  ["M9", 8.360, 13.980],
  ["M9", 12.360, 13.980],
  ["M9", 16.360, 13.980],
  ["M9", 4.360, 21.980],
  ["M9", 8.360, 21.980],
  ["M9", 12.360, 21.980],
  ["M9", 16.360, 21.980],
]
VSSPLL = [
  ["M9", 22.360, 9.980],
  ["M9", 26.360, 9.980],
  ["M9", 30.360, 9.980],
  ["M9", 34.360, 9.980],
  ["M9", 22.360, 17.980],
  ["M9", 26.360, 17.980],
  ["M9", 30.360, 17.980],
  ["M9", 34.360, 17.980],
]
