# Cells that the strip_fill_wait ECO swept, written by flow/eco_frozen_except.py
# from the ECO stage's list of swept cells; regenerate it, do not edit it.

[frozen]
except = [
  "u_window._36_",
  "u_window._37_",
  "u_window._40_",
  "u_window._43_",
  "u_window.place14336",
  "u_window.u_reader._1197_",
]
