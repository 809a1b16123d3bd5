# veto_n flag register without its reset
/\\u_core\/u_flags\/veto_n\$[^ ]* /,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
