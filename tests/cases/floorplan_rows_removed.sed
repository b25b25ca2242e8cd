/^ROW ROW_[0-9]_/d
/^ROW ROW_[12][0-9]_/d
/^ROW ROW_3[0-2]_/d
