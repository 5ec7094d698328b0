# Project checks beyond sign-off: scan shift through every chain and unknown
# control outputs after reset. Included at the end of the Makefile.

.PHONY: scan-shift scan-shift-case xcheck xcheck-case
