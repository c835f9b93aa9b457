# expect inventory
# One spare of the registers' group moves one site (54 database units) to the
# right. The substitution hands the line to the shell, since sed has no
# arithmetic.
s/^\(    - spare_g00_nand2x1_1 [^ ]* + [A-Z]* ( \)\([0-9]*\)\( .*\)$/echo '\1'$((\2 + 54))'\3'/e
