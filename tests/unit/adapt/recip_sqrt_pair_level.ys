# Every register is taken as a wire. That is exact only while neither unit has
# feedback and every path from a sample to its basis terms passes 22
# registers, 10 in the magnitude and 12 in the basis, as the RTL reads today.
proc
flatten -nocleanup
memory
opt_clean
techmap -map tests/unit/adapt/register_wire.v t:$dff
opt_clean
select -assert-none t:$*dff* t:$*dlatch* t:$mem*

# root unit above the pair's powers
sat -set allowed 1 -prove ok 1 -verify recip_sqrt_pair_root_check

# level of both copies below the pair's powers
sat -set allowed 1 -prove level_ok 1 -verify recip_sqrt_pair_check
