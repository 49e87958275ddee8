# Cell budget of the bad case: kinds.def has more logic cells than this allows
set cell_budget {logic 1 repair 5 hold 5 clock 5 spares 5}
set cell_budget_reserve 0
set cell_budget_total 100
