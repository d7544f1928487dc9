s/-max 444 \$inputs/-max 400 $inputs/
