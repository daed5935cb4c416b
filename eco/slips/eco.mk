# The SLIPS ECO: patched copy of the sources, and the layout stages on release 1.3's routed top.
# Included by flow/dingo_cpr_slips/backend.mk (LEVEL=dingo_cpr_slips); the copy's rules are in eco/slips/copy.mk.

ECO_START := build/dingo_cpr

# synthesis reads the patched copy
$(STAMPS)/1_synth: | $(ECO_COPY)/.patched
