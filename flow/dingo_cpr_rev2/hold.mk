# release 1.3's hold correlation, replay and clock pairs
include flow/dingo_cpr/hold.mk
