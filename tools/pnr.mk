# place and route
PNR = laypnr -exit -no_splash -threads $(FLOW_THREADS)

# the tree builder spends skew on timing unless it is bounded
PNR_CTS_ARGS = -max_skew 60
