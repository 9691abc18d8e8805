# Bounds of the layout tool's tree builder on skew and on the clock slew at
# the registers; without a skew bound it spends skew on timing.
set ::cts_options [list -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)]
