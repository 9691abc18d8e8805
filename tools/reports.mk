# Layout sessions that only read a database and write tables, pinned to the
# thread count of the caller (four by default)

REPORT_THREADS ?= 4
LAYOUT_REPORT_RUN = $(LAYOUT_TOOL) -threads $(REPORT_THREADS) -no_splash -exit
