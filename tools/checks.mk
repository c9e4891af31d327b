# ==============================================================================
# checks.mk
# Tool commands of the project's own checks
# ==============================================================================

CHECK_THREADS ?= 4

# ------------------------------------------------------------------------------
# Simulation and power analysis
# ------------------------------------------------------------------------------

# The scripts fill in the fields in braces.
CHECK_SIM      := poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify \
                  -f {files} --top {top} {plusargs}
CHECK_ACTIVITY := $(CHECK_SIM) --activity {activity} --activity-scope {scope} --activity-from {start_ps}
CHECK_STA      := sta -no_init -no_splash -exit {script}

# The block starts from a random state drawn from the run's seed. Its own
# assertions wait for a reset from an initial block, which that start
# overrides, so they are left out of these runs.
CHECK_PROBE    := $(CHECK_SIM) --two-state=random:{seed} --two-state-module ixu --two-state-no-assert

CHECK_ENV = SIM_COMMAND='$(CHECK_SIM)' ACTIVITY_COMMAND='$(CHECK_ACTIVITY)' STA_COMMAND='$(CHECK_STA)' \
            PROBE_COMMAND='$(CHECK_PROBE)'

# ------------------------------------------------------------------------------
# Read-back of the hand-off views
# ------------------------------------------------------------------------------

CHECK_TIMER  := sta -threads $(CHECK_THREADS) -no_init -no_splash -exit {script}
CHECK_READER := openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit {script}

# The stand-alone constraints are read by the flow's own timer.
CHECK_LAYOUT_TIMER := laypnr -threads $(CHECK_THREADS) -no_init -no_splash -exit {script}
