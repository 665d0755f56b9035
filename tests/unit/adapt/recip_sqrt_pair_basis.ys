# Registers as wires, as in recip_sqrt_pair_level.ys
proc
flatten -nocleanup
memory
opt_clean
techmap -map tests/unit/adapt/register_wire.v t:$dff
opt_clean
select -assert-none t:$*dff* t:$*dlatch* t:$mem*

# basis terms for any two levels below the bound
cutpoint recip_sqrt_pair_check/w:magnitude recip_sqrt_pair_check/w:mutant_magnitude
opt_clean
sat -set allowed 1 -set level_ok 1 -prove ok 1 -verify recip_sqrt_pair_check
