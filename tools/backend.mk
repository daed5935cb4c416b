# layout options of laypnr's own, for the stages from the clock tree on
export BACKEND_HOOK = tools/backend_hooks.tcl
