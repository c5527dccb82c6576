`verilator_config
// Kept out of line against a fault of Verilator 5.046. It inlines a small C function that holds
// the interleaver's address registers into its caller, and the inlined copy takes int'() of the
// 4-bit branch number as a signed value, so branch 8 gets the offset -476 instead of 476. Whether
// that function is small enough depends on everything else in the build. The interleaver's code
// in its own module is never inlined across the module boundary.
no_inline -module "grp_interleaver"
