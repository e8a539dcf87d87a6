# Simulator command

# The checks fill in {files}, a file list, and {top}, and add their own plusargs. Netlists run
# with the kit's cell models, whose specify blocks are left out.
SIM_THREADS ?= 4
SIMULATOR = poppy sim --threads $(SIM_THREADS) -nospecify -f {files} --top {top}
