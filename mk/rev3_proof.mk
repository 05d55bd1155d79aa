# revision-3 clock-gate proofs and equivalence with revision 2
