# Tie the test enable of the first clock gate that synthesis inferred
/sg13g2_slgcp_1 .*clockgate/ && !done {
    inside = 1
}
inside && /\.SCE\(/ {
    sub(/\.SCE\([^)]*\)/, ".SCE(1'b0)")
    inside = 0
    done = 1
}
{
    print
}
