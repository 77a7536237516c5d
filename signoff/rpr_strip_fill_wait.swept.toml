# Cells that the strip_fill_wait ECO swept, written by flow/eco_frozen_except.py
# from the ECO stage's list of swept cells; regenerate it, do not edit it.

[frozen]
except = [
]
