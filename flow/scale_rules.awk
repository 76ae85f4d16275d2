# Extraction rules with every capacitance scaled by factor, resistance kept
#
#   awk -v factor=1.12 -f flow/scale_rules.awk RULES > SCALED
#
# A pattern row gives the spacing, two capacitances and the resistance.

/^DIST/ {
    table = 1
    print
    next
}

/^END DIST/ {
    table = 0
    print
    next
}

table && NF == 4 {
    printf "%s %.6g %.6g %s\n", $1, $2 * factor, $3 * factor, $4
    next
}

{
    print
}
