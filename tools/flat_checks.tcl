# End of a flat timing session: the run record's exit code tells a path left
# untimed or a register left unclocked. Slew, load and fanout limits are the
# sign-off run's electrical check at each level, where the lanes' SRAM read
# data pins are held to the SDC's limit instead of their Liberty's.
check_run -last {timed clocked}
