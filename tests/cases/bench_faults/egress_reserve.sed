# file: rtl/pick.sv
# runs: directed
# the pick keeps one free issue-record word fewer than the column commands in flight need
s/egress_room <= issue_free > EGRESS_RESERVE \&\& completion_free > EGRESS_RESERVE;/egress_room <= issue_free >= EGRESS_RESERVE \&\& completion_free > EGRESS_RESERVE;/
