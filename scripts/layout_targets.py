# Layout targets

# Cell and SRAM area over the core less the partitions, in percent, as the specification sets it
UTILIZATION = {
    "osc_degree": 62.0,
    "pointsman_osc": 64.0,
}
