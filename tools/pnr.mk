# place and route
PNR = laypnr -exit -no_splash -threads $(FLOW_THREADS)
