# levelgen memory BIST constraints (ps, fF)

# The functional constraints, with the BIST select registers left free
# A select register changes at the first operation of a run and again at its end, and the macro
# takes its inputs at the next edge. The paths from the select through the collar multiplexer into
# the macro are therefore one-cycle paths, timed here together with both inputs of the multiplexer.
# The functional mode keeps its hold at 0.
set free_bist_selects 1
source constraints/func.sdc
