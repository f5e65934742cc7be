# The simulator's command for the project's own checks (included by flow/checks.mk)

# $(call SIM,TOP) FILES PLUSARGS runs in four states from X, with 1ns/1ps
# where a file sets no timescale; it exits 1 on $error
SIM = poppy sim --threads $(NUM_CORES) --timescale 1ns/1ps --top $(1)
