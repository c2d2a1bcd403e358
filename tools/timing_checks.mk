# timing and layout checks of the project's own, one session at a time
timing_run = $(PNR) -threads $(THREADS) -no_splash -exit

# hand-off
# The standalone constraints are written by OpenROAD, the timer of the sign-off command, so that
# their port budgets name the same reference registers. The router reads the abstracts and
# netlists back, and OpenSTA stands in for the chip's timer.
handoff_writer = openroad -threads $(THREADS) -no_splash -exit
handoff_router = $(PNR) -threads $(THREADS) -no_splash -exit
handoff_timer = sta -no_splash -exit
