# Tool command lines of the project's own checks in checks/checks.mk

CHECK_CPUS ?= 0-3
CHECK_THREADS ?= 4
CHECK_SIM_THREADS ?= 2

# Simulator: tools/sim_checks.sh LOG TOP WORD..., called by the check scripts
CHECK_SIM ?= $(CURDIR)/tools/sim_checks.sh
export CHECK_SIM CHECK_SIM_THREADS

CHECK_PYTHON ?= taskset -c $(CHECK_CPUS) python3
CHECK_OPENROAD ?= taskset -c $(CHECK_CPUS) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
