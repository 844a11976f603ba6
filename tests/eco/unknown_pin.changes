# Change list with a pin that the cell lacks

net eco_bad
connect spare_aligner_inv_0 A _07508_
connect spare_aligner_inv_0 Z eco_bad
