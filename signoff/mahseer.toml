include = "signoff/mahseer.limits.toml"
design = "design.json"

# Long groups at this size get three times their usual time.
patience = 3

# The build folder, which a trial layout may move elsewhere
[vars]
build = "build"

[files]
synth = "$build/mahseer/1_synth.v"
def = "$build/mahseer/6_final.def"
gds = "$build/mahseer/6_final.gds"

# Power at the bumps
# Each bump feeds five points on the M9 strap under its pad, as
# scripts/bump_sources.tcl writes them (make mahseer-bumps). A slice counts
# with its power at TT from its own sign-off, SRAMs at full rate included.
[power]
# The workload keeps pclk at 10 ns while it loads the tables, and power is
# taken from the lookups that follow.
workload = "test=workload +load_pclk_ns=10"
from_ns = "load_end_ns"
macro_mw = { mahseer_slice = 34.3 }
sources.VDD = [
  ["M9", 22.600, 18.600],
  ["M9", 22.600, 21.800],
  ["M9", 22.600, 25.000],
  ["M9", 22.600, 28.200],
  ["M9", 22.600, 31.400],
  ["M9", 122.600, 18.600],
  ["M9", 122.600, 21.800],
  ["M9", 122.600, 25.000],
  ["M9", 122.600, 28.200],
  ["M9", 122.600, 31.400],
  ["M9", 22.600, 218.600],
  ["M9", 22.600, 221.800],
  ["M9", 22.600, 225.000],
  ["M9", 22.600, 228.200],
  ["M9", 22.600, 231.400],
  ["M9", 122.600, 218.600],
  ["M9", 122.600, 221.800],
  ["M9", 122.600, 225.000],
  ["M9", 122.600, 228.200],
  ["M9", 122.600, 231.400],
  ["M9", 222.600, 218.600],
  ["M9", 222.600, 221.800],
  ["M9", 222.600, 225.000],
  ["M9", 222.600, 228.200],
  ["M9", 222.600, 231.400],
  ["M9", 72.600, 268.600],
  ["M9", 72.600, 271.800],
  ["M9", 72.600, 275.000],
  ["M9", 72.600, 278.200],
  ["M9", 72.600, 281.400],
  ["M9", 172.600, 268.600],
  ["M9", 172.600, 271.800],
  ["M9", 172.600, 275.000],
  ["M9", 172.600, 278.200],
  ["M9", 172.600, 281.400],
  ["M9", 22.600, 318.600],
  ["M9", 22.600, 321.800],
  ["M9", 22.600, 325.000],
  ["M9", 22.600, 328.200],
  ["M9", 22.600, 331.400],
  ["M9", 122.600, 318.600],
  ["M9", 122.600, 321.800],
  ["M9", 122.600, 325.000],
  ["M9", 122.600, 328.200],
  ["M9", 122.600, 331.400],
  ["M9", 222.600, 318.600],
  ["M9", 222.600, 321.800],
  ["M9", 222.600, 325.000],
  ["M9", 222.600, 328.200],
  ["M9", 222.600, 331.400],
  ["M9", 72.600, 368.600],
  ["M9", 72.600, 371.800],
  ["M9", 72.600, 375.000],
  ["M9", 72.600, 378.200],
  ["M9", 72.600, 381.400],
  ["M9", 172.600, 368.600],
  ["M9", 172.600, 371.800],
  ["M9", 172.600, 375.000],
  ["M9", 172.600, 378.200],
  ["M9", 172.600, 381.400],
  ["M9", 222.600, 18.600],
  ["M9", 222.600, 21.800],
  ["M9", 222.600, 25.000],
  ["M9", 222.600, 28.200],
  ["M9", 222.600, 31.400],
  ["M9", 22.600, 418.600],
  ["M9", 22.600, 421.800],
  ["M9", 22.600, 425.000],
  ["M9", 22.600, 428.200],
  ["M9", 22.600, 431.400],
  ["M9", 122.600, 418.600],
  ["M9", 122.600, 421.800],
  ["M9", 122.600, 425.000],
  ["M9", 122.600, 428.200],
  ["M9", 122.600, 431.400],
  ["M9", 222.600, 418.600],
  ["M9", 222.600, 421.800],
  ["M9", 222.600, 425.000],
  ["M9", 222.600, 428.200],
  ["M9", 222.600, 431.400],
  ["M9", 72.600, 468.600],
  ["M9", 72.600, 471.800],
  ["M9", 72.600, 475.000],
  ["M9", 72.600, 478.200],
  ["M9", 72.600, 481.400],
  ["M9", 172.600, 468.600],
  ["M9", 172.600, 471.800],
  ["M9", 172.600, 475.000],
  ["M9", 172.600, 478.200],
  ["M9", 172.600, 481.400],
  ["M9", 22.600, 518.600],
  ["M9", 22.600, 521.800],
  ["M9", 22.600, 525.000],
  ["M9", 22.600, 528.200],
  ["M9", 22.600, 531.400],
  ["M9", 122.600, 518.600],
  ["M9", 122.600, 521.800],
  ["M9", 122.600, 525.000],
  ["M9", 122.600, 528.200],
  ["M9", 122.600, 531.400],
  ["M9", 222.600, 518.600],
  ["M9", 222.600, 521.800],
  ["M9", 222.600, 525.000],
  ["M9", 222.600, 528.200],
  ["M9", 222.600, 531.400],
  ["M9", 72.600, 568.600],
  ["M9", 72.600, 571.800],
  ["M9", 72.600, 575.000],
  ["M9", 72.600, 578.200],
  ["M9", 72.600, 581.400],
  ["M9", 172.600, 568.600],
  ["M9", 172.600, 571.800],
  ["M9", 172.600, 575.000],
  ["M9", 172.600, 578.200],
  ["M9", 172.600, 581.400],
  ["M9", 72.600, 68.600],
  ["M9", 72.600, 71.800],
  ["M9", 72.600, 75.000],
  ["M9", 72.600, 78.200],
  ["M9", 72.600, 81.400],
  ["M9", 22.600, 618.600],
  ["M9", 22.600, 621.800],
  ["M9", 22.600, 625.000],
  ["M9", 22.600, 628.200],
  ["M9", 22.600, 631.400],
  ["M9", 122.600, 618.600],
  ["M9", 122.600, 621.800],
  ["M9", 122.600, 625.000],
  ["M9", 122.600, 628.200],
  ["M9", 122.600, 631.400],
  ["M9", 222.600, 618.600],
  ["M9", 222.600, 621.800],
  ["M9", 222.600, 625.000],
  ["M9", 222.600, 628.200],
  ["M9", 222.600, 631.400],
  ["M9", 72.600, 668.600],
  ["M9", 72.600, 671.800],
  ["M9", 72.600, 675.000],
  ["M9", 72.600, 678.200],
  ["M9", 72.600, 681.400],
  ["M9", 172.600, 668.600],
  ["M9", 172.600, 671.800],
  ["M9", 172.600, 675.000],
  ["M9", 172.600, 678.200],
  ["M9", 172.600, 681.400],
  ["M9", 172.600, 68.600],
  ["M9", 172.600, 71.800],
  ["M9", 172.600, 75.000],
  ["M9", 172.600, 78.200],
  ["M9", 172.600, 81.400],
  ["M9", 22.600, 118.600],
  ["M9", 22.600, 121.800],
  ["M9", 22.600, 125.000],
  ["M9", 22.600, 128.200],
  ["M9", 22.600, 131.400],
  ["M9", 122.600, 118.600],
  ["M9", 122.600, 121.800],
  ["M9", 122.600, 125.000],
  ["M9", 122.600, 128.200],
  ["M9", 122.600, 131.400],
  ["M9", 222.600, 118.600],
  ["M9", 222.600, 121.800],
  ["M9", 222.600, 125.000],
  ["M9", 222.600, 128.200],
  ["M9", 222.600, 131.400],
  ["M9", 72.600, 168.600],
  ["M9", 72.600, 171.800],
  ["M9", 72.600, 175.000],
  ["M9", 72.600, 178.200],
  ["M9", 72.600, 181.400],
  ["M9", 172.600, 168.600],
  ["M9", 172.600, 171.800],
  ["M9", 172.600, 175.000],
  ["M9", 172.600, 178.200],
  ["M9", 172.600, 181.400],
]
sources.VDD_SW = [
  ["M9", 322.600, 18.600],
  ["M9", 322.600, 21.800],
  ["M9", 322.600, 25.000],
  ["M9", 322.600, 28.200],
  ["M9", 322.600, 31.400],
  ["M9", 422.600, 18.600],
  ["M9", 422.600, 21.800],
  ["M9", 422.600, 25.000],
  ["M9", 422.600, 28.200],
  ["M9", 422.600, 31.400],
  ["M9", 272.600, 268.600],
  ["M9", 272.600, 271.800],
  ["M9", 272.600, 275.000],
  ["M9", 272.600, 278.200],
  ["M9", 272.600, 281.400],
  ["M9", 372.600, 268.600],
  ["M9", 372.600, 271.800],
  ["M9", 372.600, 275.000],
  ["M9", 372.600, 278.200],
  ["M9", 372.600, 281.400],
  ["M9", 322.600, 318.600],
  ["M9", 322.600, 321.800],
  ["M9", 322.600, 325.000],
  ["M9", 322.600, 328.200],
  ["M9", 322.600, 331.400],
  ["M9", 422.600, 318.600],
  ["M9", 422.600, 321.800],
  ["M9", 422.600, 325.000],
  ["M9", 422.600, 328.200],
  ["M9", 422.600, 331.400],
  ["M9", 272.600, 368.600],
  ["M9", 272.600, 371.800],
  ["M9", 272.600, 375.000],
  ["M9", 272.600, 378.200],
  ["M9", 272.600, 381.400],
  ["M9", 372.600, 368.600],
  ["M9", 372.600, 371.800],
  ["M9", 372.600, 375.000],
  ["M9", 372.600, 378.200],
  ["M9", 372.600, 381.400],
  ["M9", 322.600, 418.600],
  ["M9", 322.600, 421.800],
  ["M9", 322.600, 425.000],
  ["M9", 322.600, 428.200],
  ["M9", 322.600, 431.400],
  ["M9", 422.600, 418.600],
  ["M9", 422.600, 421.800],
  ["M9", 422.600, 425.000],
  ["M9", 422.600, 428.200],
  ["M9", 422.600, 431.400],
  ["M9", 272.600, 468.600],
  ["M9", 272.600, 471.800],
  ["M9", 272.600, 475.000],
  ["M9", 272.600, 478.200],
  ["M9", 272.600, 481.400],
  ["M9", 372.600, 468.600],
  ["M9", 372.600, 471.800],
  ["M9", 372.600, 475.000],
  ["M9", 372.600, 478.200],
  ["M9", 372.600, 481.400],
  ["M9", 272.600, 68.600],
  ["M9", 272.600, 71.800],
  ["M9", 272.600, 75.000],
  ["M9", 272.600, 78.200],
  ["M9", 272.600, 81.400],
  ["M9", 322.600, 518.600],
  ["M9", 322.600, 521.800],
  ["M9", 322.600, 525.000],
  ["M9", 322.600, 528.200],
  ["M9", 322.600, 531.400],
  ["M9", 422.600, 518.600],
  ["M9", 422.600, 521.800],
  ["M9", 422.600, 525.000],
  ["M9", 422.600, 528.200],
  ["M9", 422.600, 531.400],
  ["M9", 272.600, 568.600],
  ["M9", 272.600, 571.800],
  ["M9", 272.600, 575.000],
  ["M9", 272.600, 578.200],
  ["M9", 272.600, 581.400],
  ["M9", 372.600, 568.600],
  ["M9", 372.600, 571.800],
  ["M9", 372.600, 575.000],
  ["M9", 372.600, 578.200],
  ["M9", 372.600, 581.400],
  ["M9", 322.600, 618.600],
  ["M9", 322.600, 621.800],
  ["M9", 322.600, 625.000],
  ["M9", 322.600, 628.200],
  ["M9", 322.600, 631.400],
  ["M9", 422.600, 618.600],
  ["M9", 422.600, 621.800],
  ["M9", 422.600, 625.000],
  ["M9", 422.600, 628.200],
  ["M9", 422.600, 631.400],
  ["M9", 272.600, 668.600],
  ["M9", 272.600, 671.800],
  ["M9", 272.600, 675.000],
  ["M9", 272.600, 678.200],
  ["M9", 272.600, 681.400],
  ["M9", 372.600, 668.600],
  ["M9", 372.600, 671.800],
  ["M9", 372.600, 675.000],
  ["M9", 372.600, 678.200],
  ["M9", 372.600, 681.400],
  ["M9", 372.600, 68.600],
  ["M9", 372.600, 71.800],
  ["M9", 372.600, 75.000],
  ["M9", 372.600, 78.200],
  ["M9", 372.600, 81.400],
  ["M9", 322.600, 118.600],
  ["M9", 322.600, 121.800],
  ["M9", 322.600, 125.000],
  ["M9", 322.600, 128.200],
  ["M9", 322.600, 131.400],
  ["M9", 422.600, 118.600],
  ["M9", 422.600, 121.800],
  ["M9", 422.600, 125.000],
  ["M9", 422.600, 128.200],
  ["M9", 422.600, 131.400],
  ["M9", 272.600, 168.600],
  ["M9", 272.600, 171.800],
  ["M9", 272.600, 175.000],
  ["M9", 272.600, 178.200],
  ["M9", 272.600, 181.400],
  ["M9", 372.600, 168.600],
  ["M9", 372.600, 171.800],
  ["M9", 372.600, 175.000],
  ["M9", 372.600, 178.200],
  ["M9", 372.600, 181.400],
  ["M9", 322.600, 218.600],
  ["M9", 322.600, 221.800],
  ["M9", 322.600, 225.000],
  ["M9", 322.600, 228.200],
  ["M9", 322.600, 231.400],
  ["M9", 422.600, 218.600],
  ["M9", 422.600, 221.800],
  ["M9", 422.600, 225.000],
  ["M9", 422.600, 228.200],
  ["M9", 422.600, 231.400],
]
sources.VSS = [
  ["M9", 77.400, 18.600],
  ["M9", 77.400, 21.800],
  ["M9", 77.400, 25.000],
  ["M9", 77.400, 28.200],
  ["M9", 77.400, 31.400],
  ["M9", 177.400, 18.600],
  ["M9", 177.400, 21.800],
  ["M9", 177.400, 25.000],
  ["M9", 177.400, 28.200],
  ["M9", 177.400, 31.400],
  ["M9", 177.400, 118.600],
  ["M9", 177.400, 121.800],
  ["M9", 177.400, 125.000],
  ["M9", 177.400, 128.200],
  ["M9", 177.400, 131.400],
  ["M9", 277.400, 118.600],
  ["M9", 277.400, 121.800],
  ["M9", 277.400, 125.000],
  ["M9", 277.400, 128.200],
  ["M9", 277.400, 131.400],
  ["M9", 377.400, 118.600],
  ["M9", 377.400, 121.800],
  ["M9", 377.400, 125.000],
  ["M9", 377.400, 128.200],
  ["M9", 377.400, 131.400],
  ["M9", 27.400, 168.600],
  ["M9", 27.400, 171.800],
  ["M9", 27.400, 175.000],
  ["M9", 27.400, 178.200],
  ["M9", 27.400, 181.400],
  ["M9", 127.400, 168.600],
  ["M9", 127.400, 171.800],
  ["M9", 127.400, 175.000],
  ["M9", 127.400, 178.200],
  ["M9", 127.400, 181.400],
  ["M9", 227.400, 168.600],
  ["M9", 227.400, 171.800],
  ["M9", 227.400, 175.000],
  ["M9", 227.400, 178.200],
  ["M9", 227.400, 181.400],
  ["M9", 327.400, 168.600],
  ["M9", 327.400, 171.800],
  ["M9", 327.400, 175.000],
  ["M9", 327.400, 178.200],
  ["M9", 327.400, 181.400],
  ["M9", 427.400, 168.600],
  ["M9", 427.400, 171.800],
  ["M9", 427.400, 175.000],
  ["M9", 427.400, 178.200],
  ["M9", 427.400, 181.400],
  ["M9", 77.400, 218.600],
  ["M9", 77.400, 221.800],
  ["M9", 77.400, 225.000],
  ["M9", 77.400, 228.200],
  ["M9", 77.400, 231.400],
  ["M9", 177.400, 218.600],
  ["M9", 177.400, 221.800],
  ["M9", 177.400, 225.000],
  ["M9", 177.400, 228.200],
  ["M9", 177.400, 231.400],
  ["M9", 277.400, 18.600],
  ["M9", 277.400, 21.800],
  ["M9", 277.400, 25.000],
  ["M9", 277.400, 28.200],
  ["M9", 277.400, 31.400],
  ["M9", 277.400, 218.600],
  ["M9", 277.400, 221.800],
  ["M9", 277.400, 225.000],
  ["M9", 277.400, 228.200],
  ["M9", 277.400, 231.400],
  ["M9", 377.400, 218.600],
  ["M9", 377.400, 221.800],
  ["M9", 377.400, 225.000],
  ["M9", 377.400, 228.200],
  ["M9", 377.400, 231.400],
  ["M9", 27.400, 268.600],
  ["M9", 27.400, 271.800],
  ["M9", 27.400, 275.000],
  ["M9", 27.400, 278.200],
  ["M9", 27.400, 281.400],
  ["M9", 127.400, 268.600],
  ["M9", 127.400, 271.800],
  ["M9", 127.400, 275.000],
  ["M9", 127.400, 278.200],
  ["M9", 127.400, 281.400],
  ["M9", 227.400, 268.600],
  ["M9", 227.400, 271.800],
  ["M9", 227.400, 275.000],
  ["M9", 227.400, 278.200],
  ["M9", 227.400, 281.400],
  ["M9", 327.400, 268.600],
  ["M9", 327.400, 271.800],
  ["M9", 327.400, 275.000],
  ["M9", 327.400, 278.200],
  ["M9", 327.400, 281.400],
  ["M9", 427.400, 268.600],
  ["M9", 427.400, 271.800],
  ["M9", 427.400, 275.000],
  ["M9", 427.400, 278.200],
  ["M9", 427.400, 281.400],
  ["M9", 77.400, 318.600],
  ["M9", 77.400, 321.800],
  ["M9", 77.400, 325.000],
  ["M9", 77.400, 328.200],
  ["M9", 77.400, 331.400],
  ["M9", 177.400, 318.600],
  ["M9", 177.400, 321.800],
  ["M9", 177.400, 325.000],
  ["M9", 177.400, 328.200],
  ["M9", 177.400, 331.400],
  ["M9", 277.400, 318.600],
  ["M9", 277.400, 321.800],
  ["M9", 277.400, 325.000],
  ["M9", 277.400, 328.200],
  ["M9", 277.400, 331.400],
  ["M9", 377.400, 18.600],
  ["M9", 377.400, 21.800],
  ["M9", 377.400, 25.000],
  ["M9", 377.400, 28.200],
  ["M9", 377.400, 31.400],
  ["M9", 377.400, 318.600],
  ["M9", 377.400, 321.800],
  ["M9", 377.400, 325.000],
  ["M9", 377.400, 328.200],
  ["M9", 377.400, 331.400],
  ["M9", 27.400, 368.600],
  ["M9", 27.400, 371.800],
  ["M9", 27.400, 375.000],
  ["M9", 27.400, 378.200],
  ["M9", 27.400, 381.400],
  ["M9", 127.400, 368.600],
  ["M9", 127.400, 371.800],
  ["M9", 127.400, 375.000],
  ["M9", 127.400, 378.200],
  ["M9", 127.400, 381.400],
  ["M9", 227.400, 368.600],
  ["M9", 227.400, 371.800],
  ["M9", 227.400, 375.000],
  ["M9", 227.400, 378.200],
  ["M9", 227.400, 381.400],
  ["M9", 327.400, 368.600],
  ["M9", 327.400, 371.800],
  ["M9", 327.400, 375.000],
  ["M9", 327.400, 378.200],
  ["M9", 327.400, 381.400],
  ["M9", 427.400, 368.600],
  ["M9", 427.400, 371.800],
  ["M9", 427.400, 375.000],
  ["M9", 427.400, 378.200],
  ["M9", 427.400, 381.400],
  ["M9", 77.400, 418.600],
  ["M9", 77.400, 421.800],
  ["M9", 77.400, 425.000],
  ["M9", 77.400, 428.200],
  ["M9", 77.400, 431.400],
  ["M9", 177.400, 418.600],
  ["M9", 177.400, 421.800],
  ["M9", 177.400, 425.000],
  ["M9", 177.400, 428.200],
  ["M9", 177.400, 431.400],
  ["M9", 277.400, 418.600],
  ["M9", 277.400, 421.800],
  ["M9", 277.400, 425.000],
  ["M9", 277.400, 428.200],
  ["M9", 277.400, 431.400],
  ["M9", 377.400, 418.600],
  ["M9", 377.400, 421.800],
  ["M9", 377.400, 425.000],
  ["M9", 377.400, 428.200],
  ["M9", 377.400, 431.400],
  ["M9", 27.400, 68.600],
  ["M9", 27.400, 71.800],
  ["M9", 27.400, 75.000],
  ["M9", 27.400, 78.200],
  ["M9", 27.400, 81.400],
  ["M9", 27.400, 468.600],
  ["M9", 27.400, 471.800],
  ["M9", 27.400, 475.000],
  ["M9", 27.400, 478.200],
  ["M9", 27.400, 481.400],
  ["M9", 127.400, 468.600],
  ["M9", 127.400, 471.800],
  ["M9", 127.400, 475.000],
  ["M9", 127.400, 478.200],
  ["M9", 127.400, 481.400],
  ["M9", 227.400, 468.600],
  ["M9", 227.400, 471.800],
  ["M9", 227.400, 475.000],
  ["M9", 227.400, 478.200],
  ["M9", 227.400, 481.400],
  ["M9", 327.400, 468.600],
  ["M9", 327.400, 471.800],
  ["M9", 327.400, 475.000],
  ["M9", 327.400, 478.200],
  ["M9", 327.400, 481.400],
  ["M9", 427.400, 468.600],
  ["M9", 427.400, 471.800],
  ["M9", 427.400, 475.000],
  ["M9", 427.400, 478.200],
  ["M9", 427.400, 481.400],
  ["M9", 77.400, 518.600],
  ["M9", 77.400, 521.800],
  ["M9", 77.400, 525.000],
  ["M9", 77.400, 528.200],
  ["M9", 77.400, 531.400],
  ["M9", 177.400, 518.600],
  ["M9", 177.400, 521.800],
  ["M9", 177.400, 525.000],
  ["M9", 177.400, 528.200],
  ["M9", 177.400, 531.400],
  ["M9", 277.400, 518.600],
  ["M9", 277.400, 521.800],
  ["M9", 277.400, 525.000],
  ["M9", 277.400, 528.200],
  ["M9", 277.400, 531.400],
  ["M9", 377.400, 518.600],
  ["M9", 377.400, 521.800],
  ["M9", 377.400, 525.000],
  ["M9", 377.400, 528.200],
  ["M9", 377.400, 531.400],
  ["M9", 27.400, 568.600],
  ["M9", 27.400, 571.800],
  ["M9", 27.400, 575.000],
  ["M9", 27.400, 578.200],
  ["M9", 27.400, 581.400],
  ["M9", 127.400, 68.600],
  ["M9", 127.400, 71.800],
  ["M9", 127.400, 75.000],
  ["M9", 127.400, 78.200],
  ["M9", 127.400, 81.400],
  ["M9", 127.400, 568.600],
  ["M9", 127.400, 571.800],
  ["M9", 127.400, 575.000],
  ["M9", 127.400, 578.200],
  ["M9", 127.400, 581.400],
  ["M9", 227.400, 568.600],
  ["M9", 227.400, 571.800],
  ["M9", 227.400, 575.000],
  ["M9", 227.400, 578.200],
  ["M9", 227.400, 581.400],
  ["M9", 327.400, 568.600],
  ["M9", 327.400, 571.800],
  ["M9", 327.400, 575.000],
  ["M9", 327.400, 578.200],
  ["M9", 327.400, 581.400],
  ["M9", 427.400, 568.600],
  ["M9", 427.400, 571.800],
  ["M9", 427.400, 575.000],
  ["M9", 427.400, 578.200],
  ["M9", 427.400, 581.400],
  ["M9", 77.400, 618.600],
  ["M9", 77.400, 621.800],
  ["M9", 77.400, 625.000],
  ["M9", 77.400, 628.200],
  ["M9", 77.400, 631.400],
  ["M9", 177.400, 618.600],
  ["M9", 177.400, 621.800],
  ["M9", 177.400, 625.000],
  ["M9", 177.400, 628.200],
  ["M9", 177.400, 631.400],
  ["M9", 277.400, 618.600],
  ["M9", 277.400, 621.800],
  ["M9", 277.400, 625.000],
  ["M9", 277.400, 628.200],
  ["M9", 277.400, 631.400],
  ["M9", 377.400, 618.600],
  ["M9", 377.400, 621.800],
  ["M9", 377.400, 625.000],
  ["M9", 377.400, 628.200],
  ["M9", 377.400, 631.400],
  ["M9", 27.400, 668.600],
  ["M9", 27.400, 671.800],
  ["M9", 27.400, 675.000],
  ["M9", 27.400, 678.200],
  ["M9", 27.400, 681.400],
  ["M9", 127.400, 668.600],
  ["M9", 127.400, 671.800],
  ["M9", 127.400, 675.000],
  ["M9", 127.400, 678.200],
  ["M9", 127.400, 681.400],
  ["M9", 227.400, 68.600],
  ["M9", 227.400, 71.800],
  ["M9", 227.400, 75.000],
  ["M9", 227.400, 78.200],
  ["M9", 227.400, 81.400],
  ["M9", 227.400, 668.600],
  ["M9", 227.400, 671.800],
  ["M9", 227.400, 675.000],
  ["M9", 227.400, 678.200],
  ["M9", 227.400, 681.400],
  ["M9", 327.400, 668.600],
  ["M9", 327.400, 671.800],
  ["M9", 327.400, 675.000],
  ["M9", 327.400, 678.200],
  ["M9", 327.400, 681.400],
  ["M9", 427.400, 668.600],
  ["M9", 427.400, 671.800],
  ["M9", 427.400, 675.000],
  ["M9", 427.400, 678.200],
  ["M9", 427.400, 681.400],
  ["M9", 327.400, 68.600],
  ["M9", 327.400, 71.800],
  ["M9", 327.400, 75.000],
  ["M9", 327.400, 78.200],
  ["M9", 327.400, 81.400],
  ["M9", 427.400, 68.600],
  ["M9", 427.400, 71.800],
  ["M9", 427.400, 75.000],
  ["M9", 427.400, 78.200],
  ["M9", 427.400, 81.400],
  ["M9", 77.400, 118.600],
  ["M9", 77.400, 121.800],
  ["M9", 77.400, 125.000],
  ["M9", 77.400, 128.200],
  ["M9", 77.400, 131.400],
]

[[mode]]
name = "func"
sdc = ["constraints/mahseer/func.sdc"]

[[mode]]
name = "sw_off"
sdc = ["constraints/mahseer/sw_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mahseer/shift.sdc"]

# clock, reset, power and test pins in the functional modes
[[timing.port]]
name = ["clk", "bus_clk", "pclk", "rst_n", "bus_rst_n", "presetn", "pwr_sw_*", "scan_*", "test_mode"]
modes = ["func", "sw_off"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "bus_rst_n", "presetn"]
modes = ["func", "sw_off"]
reason = "asserted at once and released by a mahseer_rst_sync on the clock of each domain, and rst_n by a second one on pclk for the bridge"

[[crossing]]
scheme = "other"
from = ["rst_n", "bus_rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode passes each reset pin around its synchronizer, so that the tester drives every reset"

# power good
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_good"]
reason = "status of the board regulator, two-stage mahseer_sync on clk in the registers"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "four-phase handshake of the APB bridge, a two-stage mahseer_sync each way"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata"]
reason = "held in pclk registers while the request is high, and loaded on clk only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_rdata", "u_apb.response_slverr"]
reason = "held in clk registers while the acknowledge is high, and loaded on pclk only after the synchronized acknowledge rises"

# scan
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func", "sw_off"]
reason = "scan data, which the slices' chains take only while scan_en is 1; shift mode times it against the tester's budget"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "the tester changes scan_en between shift and capture while the clocks are stopped"

# The hardened slice, by the routed slice's hand-off views
[[macro]]
name = "mahseer_slice"
lef = "$build/slice/handoff/mahseer_slice.lef"
gds = "$build/slice/handoff/mahseer_slice.gds"
lib = { slow = "$build/slice/handoff/mahseer_slice_ss.lib", typical = "$build/slice/handoff/mahseer_slice_tt.lib", fast = "$build/slice/handoff/mahseer_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
