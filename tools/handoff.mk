# layout tool commands of the hand-off views and their read-in trial; included by flow/handoff.mk and flow/readin.mk

# only the layout tool reads the final database
HANDOFF_LAYPNR ?= /usr/local/bin/laypnr
HANDOFF_LAYOUT_RUN = $(HANDOFF_LAYPNR) -no_splash -threads $(HANDOFF_THREADS) -exit

# the read-in trial's sessions that read the LEF views and link the top (flow/readin.mk)
READIN_LAYOUT_RUN = $(HANDOFF_LAYPNR) -no_splash -threads $(READIN_THREADS) -exit
