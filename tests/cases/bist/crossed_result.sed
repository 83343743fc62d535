# The slice's fail outputs of staging banks 2 and 3 (macros 3 and 4) trade places.
s/\.X(bist_fail\[3\])/.X(bist_fail[swap])/
s/\.X(bist_fail\[4\])/.X(bist_fail[3])/
s/\.X(bist_fail\[swap\])/.X(bist_fail[4])/
