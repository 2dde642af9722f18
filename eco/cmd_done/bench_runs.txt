+test=cmd_done
