# ECO hold repair

# Pad only the endpoints under the margin. Without -hold_missed_only the router's
# repair_timing also keeps slack in hand at endpoints that meet it: in the ECO
# case it added 1,267 buffers and resized 410 cells for 114 endpoints, against
# 90 and 31 with the option.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
