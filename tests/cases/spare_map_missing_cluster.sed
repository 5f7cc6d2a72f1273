/^ *- spare_2_3_tie\(lo\|hi\) /,/;$/d
/^ *- spare_2_3_[A-Za-z0-9]*_[0-9]* /d
