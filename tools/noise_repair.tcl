# Crosstalk repair, set per level

# The tool's repair otherwise sharpens the edges of every net into a
# hardened block or over one, against crosstalk that no limit of sign-off
# asks for. A level that sets NOISE_REPAIR to 0 keeps to the Liberty and
# constraint limits alone.
set_signoff_parts -noise_cures $::env(NOISE_REPAIR)
