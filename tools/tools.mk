# ----------------------------------------------------------------------------
# tools.mk  Tool commands and thread counts
# ----------------------------------------------------------------------------

# ---- tools and pinned thread counts ---------------------------------------------
SYNTH          := gatesyn
PNR            := laypnr
EQUIV          := eqcheck
SIM            := poppy

SYNTH_THREADS  := 8
PNR_THREADS    := 8
EQUIV_THREADS  := 8
EQUIV_WALL_S   := 1800

# ---- synthesis ----------------------------------------------------------------------
# $(call synthesize,DESIGN,FILES,SDC,OUT,LOG)
synthesize = DESIGN=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl > $(5) 2>&1 \
	|| { tail -n 30 $(5); exit 1; }

# ---- layout -------------------------------------------------------------------------
# $(call layout,DESIGN,BUILD,SCRIPT,LOG) with further variables before it;
# layout_status returns the exit status where a failure is expected.
layout_status = DESIGN=$(1) BUILD=$(2) THREADS=$(PNR_THREADS) $(PNR) -exit $(3) > $(4) 2>&1
layout = $(layout_status) || { tail -n 30 $(4); exit 1; }

# ---- equivalence ----------------------------------------------------------------------
# $(call reference,DESIGN,FILES,OUT,LOG): the RTL as the checker's golden
# design, without the scan outputs that only the layout drives.
reference = $(SYNTH) ref --top $(1) --remove-port scan_out \
	$(foreach lib,$(shell tclsh tools/equivalence_job.tcl libraries),--lib $(lib)) \
	--findings $(3).findings -o $(3) $(2) > $(4) 2>&1 \
	|| { tail -n 30 $(4); exit 1; }

# $(call equivalence,DESIGN,FOLDER,CLOCKS,LOG): writes the job beside in/
# and runs it in the folder's real path, which the checker insists on.
equivalence = tclsh tools/equivalence_job.tcl job $(1) "$(3)" $(EQUIV_THREADS) $(EQUIV_WALL_S) \
	> $(2)/job.yaml \
	&& cd "$$(realpath $(2))" && $(EQUIV) --config job.yaml > $(abspath $(4)) 2>&1; \
	status=$$?; tail -n 3 $(abspath $(4)); \
	if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi

# ---- simulation -----------------------------------------------------------------------
# Four-state runs in which every register starts unknown. $error, $fatal
# and a failed assertion give exit status 1. The RTL has no timescale.
SIM_SEED       := 1
SIM_TIMEOUT_S  := 900
SIM_OPTIONS    := --timescale 1ns/1ps --seed $(SIM_SEED)

# $(call simulate,FILES,TOP,LOG)
simulate = timeout $(SIM_TIMEOUT_S) $(SIM) sim $(SIM_OPTIONS) --top $(2) $(1) > $(3) 2>&1

# $(call simulate_netlist,FILES,TOP,LOG,PLUSARG_FILE,PARAMETERS): cell models
# without their path delays and timing checks.
simulate_netlist = timeout $(SIM_TIMEOUT_S) $(SIM) sim $(SIM_OPTIONS) -nospecify --top $(2) \
	$(foreach parameter,$(5),-G$(parameter)) -f $(4) $(1) > $(3) 2>&1
