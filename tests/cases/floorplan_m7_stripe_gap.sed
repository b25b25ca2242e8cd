/^    - LAYER M7 RECT ( 17904 0 ) /d
