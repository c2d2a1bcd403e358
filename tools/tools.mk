THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= laypnr

synth_run = $(SYNTH) tools/synth.tcl
pnr_run = $(PNR) -threads $(THREADS) -no_splash -exit
