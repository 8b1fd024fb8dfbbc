# Activity of a trace window (laypnr)

# Read only the window, because $dumpoff writes every signal as unknown at the end of the trace.
read_vcd -scope $::env(CHECK_SCOPE) -begin_time $::env(CHECK_FROM_PS) -end_time $::env(CHECK_TO_PS) $::env(CHECK_VCD)
