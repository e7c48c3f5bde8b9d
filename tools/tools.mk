# SETTINGS
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS PLATFORM_DIR

# SYNTHESIS
# $(call synthesize,TOP,FILES,SDC,OUT,BLACK_BOXES,BLOCK_LIBS,MACRO_LIBS,MACRO_LEFS)
synthesize = mkdir -p $(4) && \
  SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
  SYNTH_BLACKBOX='$(5)' SYNTH_BLOCK_LIBS='$(6)' SYNTH_MACRO_LIBS='$(7)' SYNTH_MACRO_LEFS='$(8)' \
  $(RUN) -o $(4)/synth.time gatesyn tools/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; exit 1; }

# $(call lint,TOP,FILES,MODELS); models of cells and macros are trusted.
lint = gatesyn lint --rules chip --empty-blackboxes --top $(1) $(foreach model,$(3),--ours $(model)) $(2)

# LAYOUT
# $(call layout,BLOCK,STAGE,SETTINGS,LOG); the stage's script runs from the
# repository's root with the settings in its environment and writes into
# the block's build folder.
layout = mkdir -p $(BUILD)/$(1) && \
  BLOCK_DIR=$(BUILD)/$(1) $(3) \
  $(RUN) -o $(BUILD)/$(1)/$(or $(4),$(2)).time laypnr -exit flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(or $(4),$(2)).log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/$(or $(4),$(2)).log; exit 1; }

# SIMULATION
# $(call simulate,TOP,FILES,PLUSARGS,LOG); a netlist runs in four states from
# X, without delays.
simulate = poppy sim --top $(1) -nospecify --seed 1 $(2) $(3) > $(4) 2>&1 \
  || { tail -20 $(4); exit 1; }

# $(call simulate_bench,TOP,FILES,PLUSARGS,LOG,MODULE,SEED); the testbench in
# four states from X, or, with MODULE, with that module's instances in two
# states from random contents drawn with SEED and checked against four.
simulate_bench = poppy sim --top $(1) --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 2 \
  $(if $(5),--two-state=random:$(6) --two-state-module $(5)) $(2) $(3) > $(4) 2>&1 \
  || { tail -20 $(4); exit 1; }

# FLAT TIMING
# The layout tool's timer joins each partition instance's parasitics by
# read_spef -path: on the top of runs/036 one corner and mode took 110 s and
# 5.4 GB, against 1,772 s and 17.9 GB in OpenSTA's sta for the same session
# on build 6 of runs/035, with the same annotation counts; its case run
# (flat-timing-case) caught the partition left without parasitics.
FLAT_STA := laypnr

# EQUIVALENCE
# $(call prove,FOLDER,TOP,NETLIST,STAGES,CLOCKS,RESETS,BLACK_BOXES,LIBS,REMOVED_PORTS,RTL,BOX_INPUTS)
prove = tools/equivalence.sh $(1) $(2) $(3) $(4) '$(5)' '$(6)' '$(7)' '$(8)' '$(9)' '$(11)' $(10)
