# Layout settings of the 1.5 GHz grade, which replace those of flow/settings.tcl and flow/route_settings.tcl
# (both source this file at their end). The outline, macros, pins, grid, slices and spares are the 1.35 GHz
# grade's and are not set here.
