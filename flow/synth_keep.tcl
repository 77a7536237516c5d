# Synthesis hierarchy

# Keep every module but the carry-save levels and the window queues, which
# are flattened into their parents. Their inputs carry the partial products'
# constant bits and the queues' unused fields, and only flattening lets
# synthesis propagate those constants through the logic behind them.
setattr -mod -set keep_hierarchy 1 {rpr_*} {rpr_mac8_level$*} %d {rpr_window_fifo$*} %d
