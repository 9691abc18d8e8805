# Layout settings of the 900 MHz grade evs_f, over those of flow/config.mk

export SDC_FUNC = constraints/evs_f_func.sdc

# project checks: the clk period and the skew budget (ps)
CLOCK_PERIOD_PS = 1111
CLOCK_SKEW_PS = 55
