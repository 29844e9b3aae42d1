# flat timing
# Two corners may run side by side, so each run takes four threads.
FLAT_TIMING_RUN = laypnr -threads 4 -no_splash -exit
