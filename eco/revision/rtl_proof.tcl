# RELEASE 1.1
# The clock gates' latches and the gated clocks become logic on one global step, which the SAT passes can
# model, and the registers keep their names so that each is paired with its namesake.
yosys read_slang --top register_file {*}$::env(PROOF_RELEASE)
yosys hierarchy -top register_file
yosys proc
yosys flatten
yosys opt_clean
yosys clk2fflogic
yosys rename register_file release
yosys design -stash release

# PATCHED COPY
yosys read_slang --top register_file {*}$::env(PROOF_PATCHED)
yosys hierarchy -top register_file
yosys proc
yosys flatten
yosys opt_clean
yosys clk2fflogic
yosys rename register_file patched
yosys design -stash patched

# PROOF
# Every port and every net of the same name is proved equal, registers by induction over two steps.
yosys design -copy-from release -as release release
yosys design -copy-from patched -as patched patched
yosys equiv_make release patched equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
