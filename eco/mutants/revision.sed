# REVISION left at release 1.1
s/RevisionValue = 16'h0102;/RevisionValue = 16'h0101;/
