# Inverter pair on a write data register of the AHB-Lite slave

# The pair of the config group goes into the D input of
# u_ahb_slave.access_write_data[13], whose net _05028_ comes from _10489_
# (AO32x1) about 38 um east of the group. The register is on hclk, whose
# paths have most of their 2.5 ns cycle to spare. Two inverters in series
# keep the function, so the top's own synthesis stays the reference.

net eco_access_write_data_13_inverted
net eco_access_write_data_13_d

# first inverter on the old net
connect spare_config_inv_0 A _05028_
connect spare_config_inv_0 Y eco_access_write_data_13_inverted

# second inverter on to the register
connect spare_config_inv_1 A eco_access_write_data_13_inverted
connect spare_config_inv_1 Y eco_access_write_data_13_d
connect u_ahb_slave.access_write_data[13]$_DFFE_PP_ D eco_access_write_data_13_d
