# cut the SPEF after the first capacitance of its first net
/^\*CAP/{
n
q
}
