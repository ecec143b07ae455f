set low_y [expr {$south + $partition_height + 540}]
set pin [[$inst findITerm {rdata_out[0]}] getBBox]
set y [expr {$y + [track_offset [expr {([$pin yMin] + [$pin yMax]) / 2}] M4 y]}]
