# revision 3's tree probe: the builder balancing each clock gate at its
# input, as OpenROAD's builder does, which review case G1 describes
REV3_GATE_INPUT_TREE_ARGS = -max_skew $(CLOCK_SKEW_LIMIT) -no_insertion_delay
