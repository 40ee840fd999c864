# Router-specific steps of the clock tree, routing and finishing stages, sourced by their scripts
BACKEND_HOOKS = tools/backend_hooks.tcl
