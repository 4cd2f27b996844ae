# ----------------------------------------------------------------------------
# 1000.mk  The 1,000 MHz speed grade of the slice
# ----------------------------------------------------------------------------
# Included by the Makefile when GRADE=1000, ahead of every level's rules.
# The constraints take the period from CLK_PERIOD_PS.

GRADE_NAME      := 1,000 MHz
GRADE_SUFFIX    := _1000
GRADE_PERIOD_PS := 1000.0

# ---- layouts the grade starts from -----------------------------------------------
# Release 1.1's routed bank and top, each with a timing ECO of threshold
# swaps at the grade's period (runs/grade_timing_1.rst). The margins are
# setup slack aimed for at SS beyond zero, for the few ps that flat timing
# reads worse than each level alone.
GRADE_BANK_START     := build/pra_bank/9_eco
GRADE_BANK_STAGE     := 10_eco
GRADE_BANK_MARGIN_PS := 15
GRADE_TOP_START      := build/counter_clear/pra_top/10_eco
GRADE_TOP_STAGE      := 11_eco
GRADE_TOP_MARGIN_PS  := 15

# ---- the top's views of the bank and its final stage ------------------------------
BANK_VIEWS := build/pra_bank$(GRADE_SUFFIX)/views
TOP_FINAL  := $(GRADE_TOP_STAGE)
