# Spare cells, settings that both levels share
# The mix of each group and the distance that a group must cover are derived
# in the specification's Spare cells section. Each level's config.mk names
# its own groups in SPARE_GROUPS, as name:x,y or name:x,y:clock in um.
export SPARE_MIX = SDFHx1_ASAP7_75t_L:2 NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 \
  AOI22x1_ASAP7_75t_L:1 OAI22x1_ASAP7_75t_L:1 AO22x1_ASAP7_75t_L:1 XOR2x2_ASAP7_75t_L:1 INVx1_ASAP7_75t_L:2 \
  BUFx2_ASAP7_75t_L:1 TIEHIx1_ASAP7_75t_L:1
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_CLOCK = clk
export SPARE_DISTANCE = 40
export SPARE_SPREAD = 5
