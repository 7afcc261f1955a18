# Test input of make decode-equiv-bad: the bottom clamp of the row decode
# counts the rows past the last line the wrong way.
s/? 3'(ROWS - 1) - over : 3'(ROWS - 1);/? 3'(ROWS - 1) + over : 3'(ROWS - 1);/
