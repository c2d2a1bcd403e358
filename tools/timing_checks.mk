# timing and layout checks of the project's own, one session at a time
timing_run = $(PNR) -threads $(THREADS) -no_splash -exit
