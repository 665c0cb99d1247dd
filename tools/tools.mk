# Tool bindings of the build. Replacing a tool means replacing the includes below.
GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# the router runs OpenROAD scripts, so the project's own OpenROAD checks use it too
OPENROAD_SCRIPTS ?= $(LAYPNR)

include tools/synth.mk
include tools/orfs.mk
include tools/eqcheck/eqcheck.mk
include tools/sim.mk
