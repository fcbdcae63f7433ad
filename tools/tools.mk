# Tool commands

GATESYN ?= gatesyn

# Message codes that synthesis may leave as warnings, comma-separated; every other guess stops it
SYNTH_ALLOW ?=

# The top reads the lanes as black boxes with no timing view yet, so their guessed pin times stay warnings there.
BLACKBOX_ALLOW := GUESS-236

SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

comma := ,
empty :=
space := $(empty) $(empty)
allowed_codes = $(subst $(space),$(comma),$(strip $(subst $(comma),$(space),$(SYNTH_ALLOW)) $(1)))

# Synthesize one level: top, output folder, constraints, dont-use list, sources, black boxes
synthesize = $(GATESYN) --no-guess $(if $(call allowed_codes,$(if $(6),$(BLACKBOX_ALLOW))),--allow $(call allowed_codes,$(if $(6),$(BLACKBOX_ALLOW)))) \
  tools/synth.tcl top=$(1) out=$(2) sdc=$(3) dont_use=$(4) threads=$(THREADS) $(if $(6),blackbox=$(6)) $(5)

# Layout: one session of the router a stage, its log beside the checkpoints
LAYPNR ?= laypnr
LAYOUT_THREADS ?= 8
LAYOUT_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)

# Run one layout script: script, log
run_layout = $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -log $(2) -exit $(1) >/dev/null

# Checks of the routed levels in the router's timer, one session a script: script, log. The notes on each
# file read and on the fill cells, which have no timing view, go to the log alone.
run_check = $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) 2>&1 | tee $(2) | { grep -v -E 'generated-by|STA-0198|LPN-0068' || true; }
