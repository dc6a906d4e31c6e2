/PIN in_valid/,/END in_valid/ s/RECT  0 \([0-9.]*\) 0\.096 /RECT  0.2 \1 0.296 /
/LAYER M3 ;/{n;s/RECT  0 0 /RECT  0 0.5 /}
/LAYER M7 ;/{n;s/RECT  0 0 /RECT  0 -0.023 /}
