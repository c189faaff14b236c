# layout tool command of the hand-off views; included by flow/handoff.mk

# only the layout tool reads the final database
HANDOFF_LAYPNR ?= /usr/local/bin/laypnr
HANDOFF_LAYOUT_RUN = $(HANDOFF_LAYPNR) -no_splash -threads $(HANDOFF_THREADS) -exit
