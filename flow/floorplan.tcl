# scan flops go in before the power grid, which the swap can't cross on this kit
source $::env(SCAN_SWAP_TCL)
