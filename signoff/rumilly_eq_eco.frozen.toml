# Written by flow/eco.tcl (write_frozen_exceptions) as
# build/flow/reports/ihp-sg13g2/rumilly_eq/eco/frozen_exceptions.toml and copied
# here from the run of record. make signoff-B stops when the two differ.
[frozen]
reason = "No run of record has written the exceptions yet."
except = [
]
