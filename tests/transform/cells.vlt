`verilator_config
lint_off -file "*/asap7sc7p5t_SEQ_*"
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_SEQ_*"
lint_off -rule TIMESCALEMOD
