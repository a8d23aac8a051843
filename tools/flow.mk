# ============================================================
# flow.mk  Tool commands for the implementation flow
# ============================================================

# gatesyn synthesizes, and laypnr runs the OpenROAD flow's steps in
# place of openroad. The main Makefile names neither and uses these.

SYNTHESIS       = gatesyn tools/synth.tcl
SYNTHESIS_STAMP = gatesyn --version
PNR_EXE        := $(shell command -v laypnr)
PNR_STAMP       = laypnr -version
PNR             = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# eqcheck proves a netlist of the flow equal to the RTL, guided by the
# inner stages that synthesis writes.
EQUIVALENCE     = tools/equivalence.sh
