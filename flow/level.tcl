# LEVEL names the level's build folder and its settings.
set build build/$::env(LEVEL)
source flow/levels/$::env(LEVEL).tcl
