# SIMULATION
# $(call simulate,FILE LIST,TOP,OPTIONS,LOG): a four-state run from all X, which exits 1 on $error or $fatal
simulate = poppy sim -f $1 --top $2 --threads $(CHECK_THREADS) $3 > $4 2>&1

# Netlists run with zero delay.
NETLIST_SIMULATION := -nospecify
