# Inverter pair on a decoded-op register

# The pair of the aligner group goes into the D input of
# u_front.dp_ops[167], whose net _07508_ comes from _14399_ (OR2x2) a few um
# from the group. Two inverters in series keep the function, so the
# partition's own synthesis stays the reference of the equivalence check.

net eco_dp_ops_167_inverted
net eco_dp_ops_167_d

# first inverter on the old net
connect spare_aligner_inv_0 A _07508_
connect spare_aligner_inv_0 Y eco_dp_ops_167_inverted

# second inverter on to the register
connect spare_aligner_inv_1 A eco_dp_ops_167_inverted
connect spare_aligner_inv_1 Y eco_dp_ops_167_d
connect u_front.dp_ops[167]$_DFF_P_ D eco_dp_ops_167_d
