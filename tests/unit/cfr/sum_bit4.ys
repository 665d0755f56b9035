# Bit 4 of the registered sum row in the correction multiply (A_WIDTH 16,
# SHIFT 15) is set whenever the product's rounding could depend on it, so a
# flop stuck at one there changes no product. Run from the repository root:
#   yosys -p "read_slang --top sum_bit4_check tests/unit/cfr/sum_bit4_check.sv \
#     rtl/cfr_multiply.sv rtl/carry_save_compressor.sv; script tests/unit/cfr/sum_bit4.ys"
proc
flatten
opt_clean
sat -prove ok 1 -verify
