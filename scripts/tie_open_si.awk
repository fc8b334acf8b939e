# ties the SI pin of every scan flop that has none to 0, and prints the count on stderr
/^ *SDF[A-Za-z0-9_]* / { inside = 1; text = "" }
inside {
  text = text $0 "\n"
  if ($0 ~ /\);$/) {
    inside = 0
    if (text !~ /\.SI\(/) {
      sub(/\(\./, "(.SI(1'b0),\n    .", text)
      tied++
    }
    printf "%s", text
  }
  next
}
{ print }
END { print tied + 0 > "/dev/stderr" }
