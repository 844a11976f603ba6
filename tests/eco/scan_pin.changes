# Change list that moves a spare flop's scan enable

connect spare_aligner_sdfh_0 SE spare_aligner_lo
