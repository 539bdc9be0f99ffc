# Rebuild whose short-list rate fell below its floor
# Fails: changed
# The bench and the rate-short target report the miss, each on the line that passed before.
/^rate-short: rate15/,/^rate-short: PASS/{
s/^FIGURE pair_rate_permille 928$/FIGURE pair_rate_permille 905/
s/^BENCH PASS$/BENCH FAIL: pair rate 905 per mille is below 912/
s/^rate-short: PASS (log in \(.*\))$/rate-short: FAIL (exit 1, log in \1)/
}
