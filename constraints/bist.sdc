# levelgen memory BIST constraints (ps, fF)

# The functional constraints, with every SRAM collar passing the controller's command
source constraints/func.sdc

# BIST select registers
# Every select register is 1 in a BIST run, so the collars' address, data and enable paths from
# the controller's broadcast registers are timed and the functional ones are not.
foreach pattern $bist_selects {
  hold_register $pattern 1
}
